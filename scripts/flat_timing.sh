#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# flat_timing.sh
# Flat routed timing, both modes at SS and FF
# -----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

# Usage: scripts/flat_timing.sh ibuf|ibuf_port [NAME]
# MEASURE_EDIT names a planted fault, MODES and CORNERS narrow the run.
# Exit 0 every slack met, 1 a negative slack, 2 no verdict
tool=flat_timing
level=$1
name=${2:-$level}
modes=(${MODES:-func shift})
corners=(${CORNERS:-SS FF})
source scripts/views.sh

case $level in
  ibuf)      views ibuf_port; views ibuf ;;
  ibuf_port) views ibuf_port ;;
  *)         echo "$tool: unknown level $level" >&2; exit 2 ;;
esac
work=$MEASURE_DIR/flat/$name
rm -rf "$work"
mkdir -p "$work"
echo "$tool $name: $level netlist ${netlist[$level]}, from the ${views_from[$level]}"
[ "$level" = ibuf ] && echo "$tool $name: partitions ${netlist[ibuf_port]}, from the ${views_from[ibuf_port]}"

# One session a mode and corner, side by side on one thread each
start=$(date +%s)
pids=()
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    port_netlist=
    port_spef=
    if [ "$level" = ibuf ]; then
      port_netlist=${netlist[ibuf_port]}
      port_spef=${spef[ibuf_port,$corner]}
    fi
    MEASURE_LEVEL=$level MEASURE_CORNER=$corner IBUF_MODE=$mode MEASURE_OUT=$work/${mode}_$corner \
      MEASURE_TOP_NETLIST=${netlist[$level]} MEASURE_TOP_SPEF=${spef[$level,$corner]} \
      MEASURE_PORT_NETLIST=$port_netlist MEASURE_PORT_SPEF=$port_spef \
      sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > "$work/${mode}_$corner.log" 2>&1 &
    pids+=($!)
  done
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=2
done
echo "$tool $name: ${#pids[@]} sessions in $(( $(date +%s) - start )) s"
grep -h -m1 '^crossings' "$work/${modes[0]}_${corners[0]}.log" | sed "s/^/$tool $name: partition /" || true

# Table and verdict
verdict=0
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    table=$work/${mode}_$corner.slack.tsv
    if ! grep -q "flat_timing: $level $mode $corner done" "$work/${mode}_$corner.log" || [ ! -s "$table" ]; then
      echo "$tool $name: $mode $corner gave no result (log $work/${mode}_$corner.log)" >&2
      grep -m3 -E '^Error' "$work/${mode}_$corner.log" >&2 || true
      status=2
      continue
    fi
    grep -h '^planted' "$work/${mode}_$corner.log" | sed "s/^/  $mode $corner /" || true
    awk -F'\t' -v first=$([ "$mode$corner" = "${modes[0]}${corners[0]}" ] && echo 1 || echo 0) '
      NR == 1 && first { printf "  %-6s %-6s %-6s %-5s %-12s %9s %10s %7s  %s\n", "mode", "corner", "check", "", "group", "wns_ps", "tns_ps", "failing", "worst endpoint" }
      NR > 1 { printf "  %-6s %-6s %-6s %-5s %-12s %9s %10s %7s  %s\n", $2, $3, $4, ($6 < 0 ? "FAIL" : ""), $5, $6, $7, $8, $9 }
    ' "$table"
    if awk -F'\t' 'NR > 1 && $6 < 0 { bad = 1 } END { exit !bad }' "$table"; then
      verdict=1
    fi
  done
done

if [ "$status" -ne 0 ]; then
  echo "$tool $name: FAIL, no verdict"
  exit 2
fi
if [ "$verdict" -ne 0 ]; then
  echo "$tool $name: FAIL, negative slack"
  exit 1
fi
echo "$tool $name: PASS"
