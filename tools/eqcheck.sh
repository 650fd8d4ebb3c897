#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# eqcheck.sh
# Placed netlist against RTL with eqcheck
# -----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

# Usage: tools/eqcheck.sh ibuf_port|ibuf [EDIT.tcl [NAME]]
# EQ_NETLIST names a Verilog netlist to check in place of the placed one,
# such as the synthesized top, which has no scan chains yet.
level=$1
edit=${2:-}
name=${3:-$level}
threads=${THREADS:-4}
cpus=${CPUS:-0-3}
wall=${EQ_WALL:-1800}
library=$FLOW_HOME/platforms/asap7/lib/NLDM

# Level
libraries=()
for vt in LVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    libraries+=($library/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
  done
done
case $level in
  ibuf_port)
    database=build/ibuf_port/6_place.odb
    clocks="'rx_clk', 'core_clk'"
    boxes=()
    ;;
  ibuf)
    database=build/ibuf/8_place.odb
    clocks="'core_clk', 'rx_clk0', 'rx_clk1', 'rx_clk2', 'rx_clk3', 'pclk'"
    boxes=(--blackbox ibuf_port)
    libraries+=($library/fakeram7_256x256.lib $library/fakeram7_256x32.lib)
    ;;
  *)
    echo "eqcheck: unknown level $level" >&2
    exit 2
    ;;
esac
netlist=${EQ_NETLIST:-}
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || { echo "eqcheck: $netlist is missing (FAIL)" >&2; exit 2; }
else
  [ -f "$database" ] || { echo "eqcheck: $database is missing (FAIL)" >&2; exit 2; }
fi

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with the inputs one level below.
mkdir -p build/verif
work=$(realpath build/verif)/eq_$name
rm -rf "$work"
mkdir -p "$work/in"

# Reference from the RTL, without the scan outputs where the placed netlist
# is written without them
removed=(--remove-port scan_out)
[ -z "$netlist" ] || removed=()
sources=(rtl/ibuf_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/ibuf_pkg.sv ] || sources+=("$file")
done
start=$(date +%s.%N)
taskset -c "$cpus" gatesyn ref --top "$level" "${boxes[@]}" \
  $(printf -- '--lib %s ' "${libraries[@]}") "${removed[@]}" \
  --threads "$threads" --findings "$work/in/findings.txt" -o "$work/in/ref.v" \
  "${sources[@]}" > "$work/ref.log" 2>&1 \
  || { echo "eqcheck $name: the reference was not written, no verdict (FAIL)" >&2; exit 2; }

# Placed netlist without scan outputs, or the netlist given
if [ -n "$netlist" ]; then
  cp "$netlist" "$work/in/net.v"
else
  NETLIST_DB=$database NETLIST_OUT=$work/in/net.v NETLIST_EDIT=$edit NETLIST_SCAN=drop \
    taskset -c "$cpus" laypnr -threads "$threads" -no_splash -exit -log "$work/netlist.log" \
    scripts/write_netlist.tcl > /dev/null \
    || { echo "eqcheck $name: the netlist was not written, no verdict (FAIL)" >&2; exit 2; }
fi

# Job
quoted=$(printf "'%s', " "${libraries[@]}")
sed -e "s|@TOP@|$level|" -e "s|@LIBRARIES@|${quoted%, }|" -e "s|@CLOCKS@|$clocks|" \
    -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" tools/eqcheck_job.yaml > "$work/job.yaml"

# Check
status=0
(cd "$work" && taskset -c "$cpus" eqcheck --config job.yaml > run.log 2>&1) || status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
verdict=$(grep -o 'Verdict: .*' "$work/run.log" | tail -1 | cut -c1-160)
printf 'eqcheck %s: exit %d after %.0f s\n  %s\n' "$name" "$status" "$seconds" "${verdict:-no verdict}"

# Only exit 0 is a pass; 2 is no answer and fails like the rest
if [ "$status" -ne 0 ]; then
  echo "eqcheck $name: FAIL (log $work/run.log)"
  exit "$status"
fi
echo "eqcheck $name: PASS"
