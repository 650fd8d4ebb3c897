#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# power_sim.sh
# Activity of a routed netlist in one bench run
# -----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

# Usage: tools/power_sim.sh idle|workload FOLDER TOP_NETLIST PORT_NETLIST
# Writes FOLDER/TEST.saif over the run's window, scoped at the design, and
# FOLDER/TEST.window with the window's start and end in ns. The bench runs at
# design.json's core period.
# Exit 0 done, 2 no activity (a missing file, a failed bench run)
test=$1
work=$2
top_netlist=$3
port_netlist=$4
threads=${THREADS:-4}
fail() {
  echo "power_sim $test: FAIL, $1" >&2
  exit 2
}
for file in "$top_netlist" "$port_netlist"; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$work/cells"

period=$(python3 -c '
import json, sys
clocks = [c for c in json.load(open("design.json")).get("clocks", []) if c.get("port") == "core_clk"]
if len(clocks) != 1 or not isinstance(clocks[0].get("period_ns"), (int, float)):
    sys.exit(f"design.json has {len(clocks)} core_clk entries with a period_ns, not 1")
print(clocks[0]["period_ns"])') || fail "no core period"

# The kit's cell models are written for the R threshold; renamed copies serve
# the L and SL cells.
for model in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/{asap7sc7p5t_*,empty}.v; do
  for vt in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$work/cells/$(basename "$model" .v)_$vt.v"
  done
done
# POWER_BENCH names the bench's folder, tb unless a patched copy is given
bench=${POWER_BENCH:-tb}
sources=("$work"/cells/*.v tb/models/fakeram7_256x256.sv tb/models/fakeram7_256x32.sv
         "$port_netlist" "$top_netlist" "$bench"/ibuf_ref_model.sv "$bench"/ibuf_tb.sv scripts/power_window.sv)
simulate() {
  poppy sim --threads "$threads" --seed 1 -nospecify --top ibuf_tb +incdir+"$bench" "${sources[@]}" \
    "+test=$test" "+period_ns=$period" "$@"
}

# First run: the bench's verdict and the window
status=0
simulate > "$work/$test.log" 2>&1 || status=$?
grep -q '^BENCH PASS' "$work/$test.log" || fail "the bench did not pass on the netlist (exit $status, log $work/$test.log)"
ran=$(sed -n 's/^test .*, core period \([0-9.]*\) ns$/\1/p' "$work/$test.log")
awk -v ran="$ran" -v asked="$period" 'BEGIN { exit !(ran != "" && ran - asked < 0.0005 && asked - ran < 0.0005) }' \
  || fail "the bench ran at a core period of ${ran:-no} ns, not design.json's $period ns"
echo "power_sim $test: core period $period ns"
if [ "$test" = idle ]; then
  start_ns=$(sed -n 's/^FIGURE idle_start_ns //p' "$work/$test.log")
  end_ns=$(sed -n 's/^FIGURE idle_end_ns //p' "$work/$test.log")
else
  start_ns=$(sed -n 's/^WINDOW full_load_start_ns //p' "$work/$test.log")
  end_ns=$(sed -n 's/^WINDOW full_load_end_ns //p' "$work/$test.log")
fi
[[ "$start_ns" =~ ^[0-9]+$ && "$end_ns" =~ ^[0-9]+$ && "$end_ns" -gt "$start_ns" ]] \
  || fail "no window in $work/$test.log"
echo "$start_ns $end_ns" > "$work/$test.window"

# Second run: activity over the window alone, in ps ticks
status=0
simulate --activity "$work/$test.saif" --activity-scope ibuf_tb.dut \
  --activity-from $((start_ns * 1000)) -timeout $((end_ns * 1000)) > "$work/${test}_activity.log" 2>&1 || status=$?
[ -s "$work/$test.saif" ] || fail "no activity written (exit $status, log $work/${test}_activity.log)"
# The run stops on the last time step before the timeout
duration=$(sed -n 's/^(DURATION \([0-9]*\))$/\1/p' "$work/$test.saif")
[[ "$duration" =~ ^[0-9]+$ ]] && [ $(( (end_ns - start_ns) * 1000 - duration )) -le 100 ] \
  || fail "the activity spans ${duration:-no} ps, not $start_ns to $end_ns ns"
echo "power_sim $test: activity from $start_ns to $end_ns ns in $work/$test.saif"
