#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# xprop.sh
# Four-state reset check of the top in poppy
# -----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

# Usage: tools/xprop.sh rtl|netlist [RTL.patch]
# Exit 0 pass, 1 an unknown output or a failed assertion, 2 no verdict
view=$1
patch_file=${2:-}
threads=${THREADS:-4}
cpus=${CPUS:-0-3}
name=$view
[ -z "$patch_file" ] || name=${view}_fault
# XPROP_DIR names the folder of the runs, build/verif unless told
work=${XPROP_DIR:-build/verif}/xprop_$name
rm -rf "$work"
mkdir -p "$work"

# Sources of each view
options=()
case $view in
  rtl)
    # XPROP_RTL names the RTL's folder, rtl unless a patched copy is given
    rtl=${XPROP_RTL:-rtl}
    if [ -n "$patch_file" ]; then
      cp -r "$rtl" "$work/rtl"
      patch -s -d "$work" -p1 < "$patch_file" || { echo "xprop: $patch_file does not apply" >&2; exit 2; }
      rtl=$work/rtl
    fi
    sources=(-f tb/models.f "$rtl/ibuf_pkg.sv")
    for file in "$rtl"/*.sv; do
      [ "$(basename "$file")" = ibuf_pkg.sv ] || sources+=("$file")
    done
    ;;
  netlist)
    [ -z "$patch_file" ] || { echo "xprop: a patch applies to the RTL only" >&2; exit 2; }
    # Synthesized netlists unless the routed ones are named
    top_netlist=${XPROP_TOP_NETLIST:-build/ibuf/synth.v}
    port_netlist=${XPROP_PORT_NETLIST:-build/ibuf_port/synth.v}
    for netlist in "$top_netlist" "$port_netlist"; do
      [ -f "$netlist" ] || { echo "xprop: $netlist is missing" >&2; exit 2; }
    done

    # The kit's cell models are written for the R threshold; the netlists use
    # L and SL, so renamed copies are made in the build folder.
    mkdir -p "$work/cells"
    for model in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/{asap7sc7p5t_*,empty}.v; do
      for vt in L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$work/cells/$(basename "$model" .v)_$vt.v"
      done
    done
    sources=("$work"/cells/*.v tb/models/fakeram7_256x256.sv tb/models/fakeram7_256x32.sv
             "$port_netlist" "$top_netlist")
    options=(-nospecify)
    ;;
  *)
    echo "xprop: unknown view $view" >&2
    exit 2
    ;;
esac

# Core period of design.json
period=$(python3 -c '
import json, sys
clocks = [c for c in json.load(open("design.json")).get("clocks", []) if c.get("port") == "core_clk"]
if len(clocks) != 1 or not isinstance(clocks[0].get("period_ns"), (int, float)):
    sys.exit(f"design.json has {len(clocks)} core_clk entries with a period_ns, not 1")
print(clocks[0]["period_ns"])') || { echo "xprop $name: FAIL, no verdict: no core period" >&2; exit 2; }

# Simulation
start=$(date +%s.%N)
status=0
taskset -c "$cpus" poppy sim --threads "$threads" --seed 1 "${options[@]}" --top xprop_tb \
  "${sources[@]}" tb/xprop_tb.sv "+period_ns=$period" > "$work/sim.log" 2>&1 || status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

grep '^XPROP' "$work/sim.log" | sed "s/^/  /" || true
assertions=$(grep -c 'assertion failed' "$work/sim.log" || true)
printf 'xprop %s: exit %d after %.1f s, %d failed assertions\n' "$name" "$status" "$seconds" "$assertions"
if grep -q '^XPROP FAIL' "$work/sim.log" || [ "$assertions" -gt 0 ]; then
  echo "xprop $name: FAIL (log $work/sim.log)"
  exit 1
fi
ran=$(sed -n 's/^XPROP core period \([0-9.]*\) ns$/\1/p' "$work/sim.log")
if ! awk -v ran="$ran" -v asked="$period" 'BEGIN { exit !(ran != "" && ran - asked < 0.0005 && asked - ran < 0.0005) }'; then
  echo "xprop $name: FAIL, no verdict: the bench ran at a core period of ${ran:-no} ns, not design.json's $period ns"
  exit 2
fi
if [ "$status" -ne 0 ] || ! grep -q '^XPROP PASS' "$work/sim.log"; then
  echo "xprop $name: FAIL, no verdict (log $work/sim.log)"
  exit 2
fi
echo "xprop $name: PASS"
