#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# idle_power.sh
# Idle over full-load standard-cell power at TT
# -----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

# Usage: scripts/idle_power.sh [NAME]
# POWER_EDIT names a planted fault, applied to the idle run's activity.
# Exit 0 the ratio within its limit, 1 over it, 2 no verdict
tool=idle_power
name=${1:-ibuf}
source scripts/views.sh
views ibuf_port
views ibuf
work=$MEASURE_DIR/power/$name
rm -rf "$work"
mkdir -p "$work"
echo "$tool $name: top netlist ${netlist[ibuf]}, ${views_from[ibuf]}"
echo "$tool $name: partitions ${netlist[ibuf_port]}, ${views_from[ibuf_port]}"

# Bench runs on the routed netlists, activity over each run's window
start=$(date +%s)
for test in idle workload; do
  THREADS=$THREADS tools/power_sim.sh "$test" "$work" "${netlist[ibuf]}" "${netlist[ibuf_port]}" \
    || { echo "$tool $name: FAIL, no verdict: no activity of the $test run"; exit 2; }
done
echo "$tool $name: simulation in $(( $(date +%s) - start )) s"

# Power of each run, side by side
start=$(date +%s)
pids=()
for test in idle workload; do
  edit=
  [ "$test" = idle ] && edit=${POWER_EDIT:-}
  POWER_TOP_NETLIST=${netlist[ibuf]} POWER_PORT_NETLIST=${netlist[ibuf_port]} \
    POWER_TOP_SPEF=${spef[ibuf,TT]} POWER_PORT_SPEF=${spef[ibuf_port,TT]} \
    POWER_ACTIVITY=$work/$test.saif POWER_OUT=$work/$test.power.tsv POWER_EDIT=$edit \
    sta -no_splash -threads 1 -exit scripts/idle_power.tcl > "$work/$test.power.log" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=2
done
echo "$tool $name: power in $(( $(date +%s) - start )) s"
for test in idle workload; do
  if ! grep -q '^idle_power: done' "$work/$test.power.log" || [ ! -s "$work/$test.power.tsv" ]; then
    echo "$tool $name: FAIL, no verdict: no power of the $test run (log $work/$test.power.log)"
    exit 2
  fi
  grep -h '^planted' "$work/$test.power.log" | sed "s/^/  $test /" || true
done

# Ratio, limit 15%. A run that lost the activity of a switching net has no
# verdict. Spare cells are listed apart; the limit is judged with them,
# since the chip draws their power in both runs.
verdict=0
awk -F'\t' -v idle_window="$(cat "$work/idle.window")" -v load_window="$(cat "$work/workload.window")" '
  FNR == 1 { next }
  { run = (FILENAME ~ /idle.power.tsv$/) ? "idle" : "workload"
    total[run] = $1; macro[run] = $2; cells[run] = $3; annotated[run] = $4; unmatched[run] = $5; lost[run] = $6
    spares[run] = $8; spare_count[run] = $9 }
  END {
    printf "  %-9s %-14s %11s %11s %11s %11s %10s %9s %5s\n", "run", "window_ns", "total_mW", "macro_mW", "cells_mW", "spares_mW", "annotated", "unmatched", "lost"
    printf "  %-9s %-14s %11.3f %11.3f %11.3f %11.3f %10d %9d %5d\n", "idle", idle_window, 1e3 * total["idle"], 1e3 * macro["idle"], 1e3 * cells["idle"], 1e3 * spares["idle"], annotated["idle"], unmatched["idle"], lost["idle"]
    printf "  %-9s %-14s %11.3f %11.3f %11.3f %11.3f %10d %9d %5d\n", "workload", load_window, 1e3 * total["workload"], 1e3 * macro["workload"], 1e3 * cells["workload"], 1e3 * spares["workload"], annotated["workload"], unmatched["workload"], lost["workload"]
    for (run in annotated) if (lost[run] != 0 || annotated[run] < 0.9 * (annotated[run] + unmatched[run])) exit 2
    ratio = 100 * cells["idle"] / cells["workload"]
    printf "  spare cells: %d, %.3f mW idle, %.3f mW at full load, inside cells_mW\n", spare_count["idle"], 1e3 * spares["idle"], 1e3 * spares["workload"]
    printf "  idle over full-load power of the function cells alone: %.2f%%\n", 100 * (cells["idle"] - spares["idle"]) / (cells["workload"] - spares["workload"])
    printf "  idle over full-load standard-cell power, spares included: %.2f%% (limit 15%%)\n", ratio
    exit ratio > 15
  }' "$work/idle.power.tsv" "$work/workload.power.tsv" || verdict=$?

if [ "$verdict" -eq 1 ]; then
  echo "$tool $name: FAIL, idle power over 15% of full load"
  exit 1
elif [ "$verdict" -ne 0 ]; then
  echo "$tool $name: FAIL, no verdict: switching nets without activity (lost), or most nets without any"
  exit 2
fi
echo "$tool $name: PASS"
