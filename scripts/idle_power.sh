#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# idle_power.sh
# Idle over full-load standard-cell power at TT
# -----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

# Usage: scripts/idle_power.sh [NAME]
# POWER_EDIT names a planted fault, applied to the activity of the runs that
# POWER_EDIT_RUNS lists (idle unless told).
# Exit 0 the ratio and the idle power within their limits, 1 either over it,
# 2 no verdict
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
  [[ " ${POWER_EDIT_RUNS:-idle} " == *" $test "* ]] && edit=${POWER_EDIT:-}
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

# Idle standard-cell power against 15% of full load and against the
# package's idle budget, both from the same runs at TT
ratio_limit=15
# Package idle budget, 15% of release 2.0's full-load standard-cell power at 1.0 GHz (41.27 mW)
budget_mw=6.19

# A run that lost the activity of a switching net has no verdict. Spare
# cells are listed apart; the limits are judged with them, since the chip
# draws their power in both runs.
verdict=0
awk -F'\t' -v idle_window="$(cat "$work/idle.window")" -v load_window="$(cat "$work/workload.window")" \
    -v ratio_limit=$ratio_limit -v budget_mw=$budget_mw -v judged="$work/judged.txt" '
  function slvt_row(label, count, idle_w, leakage_w, load_w) {
    printf "  %-18s %6d %9.3f %16.3f %13.3f %12.2f\n", label, count, 1e3 * idle_w, 1e3 * leakage_w, 1e3 * load_w, 100 * 1e3 * idle_w / budget_mw
  }
  FNR == 1 { next }
  { run = (FILENAME ~ /idle.power.tsv$/) ? "idle" : "workload"
    total[run] = $1; macro[run] = $2; cells[run] = $3; annotated[run] = $4; unmatched[run] = $5; lost[run] = $6
    spares[run] = $8; spare_count[run] = $9
    slvt_port[run] = $10; slvt_port_count[run] = $11; slvt_top[run] = $12; slvt_top_count[run] = $13; partitions = $14
    slvt_port_leakage[run] = $15; slvt_top_leakage[run] = $16 }
  END {
    printf "  %-9s %-14s %11s %11s %11s %11s %10s %9s %5s\n", "run", "window_ns", "total_mW", "macro_mW", "cells_mW", "spares_mW", "annotated", "unmatched", "lost"
    printf "  %-9s %-14s %11.3f %11.3f %11.3f %11.3f %10d %9d %5d\n", "idle", idle_window, 1e3 * total["idle"], 1e3 * macro["idle"], 1e3 * cells["idle"], 1e3 * spares["idle"], annotated["idle"], unmatched["idle"], lost["idle"]
    printf "  %-9s %-14s %11.3f %11.3f %11.3f %11.3f %10d %9d %5d\n", "workload", load_window, 1e3 * total["workload"], 1e3 * macro["workload"], 1e3 * cells["workload"], 1e3 * spares["workload"], annotated["workload"], unmatched["workload"], lost["workload"]
    for (run in annotated) if (lost[run] != 0 || annotated[run] < 0.9 * (annotated[run] + unmatched[run])) exit 2
    if (partitions != 4 || cells["workload"] <= 0 || slvt_top_leakage["idle"] == "") exit 2
    printf "  spare cells: %d, %.3f mW idle, %.3f mW at full load, inside cells_mW\n", spare_count["idle"], 1e3 * spares["idle"], 1e3 * spares["workload"]

    printf "\n  %-18s %6s %9s %16s %13s %12s\n", "SLVT cells", "cells", "idle_mW", "idle_leakage_mW", "full_load_mW", "of_budget_%"
    slvt_row("partitions, four", slvt_port_count["idle"], slvt_port["idle"], slvt_port_leakage["idle"], slvt_port["workload"])
    slvt_row("partition, each", slvt_port_count["idle"] / 4, slvt_port["idle"] / 4, slvt_port_leakage["idle"] / 4, slvt_port["workload"] / 4)
    slvt_row("top", slvt_top_count["idle"], slvt_top["idle"], slvt_top_leakage["idle"], slvt_top["workload"])
    slvt_row("chip", slvt_port_count["idle"] + slvt_top_count["idle"], slvt_port["idle"] + slvt_top["idle"],
             slvt_port_leakage["idle"] + slvt_top_leakage["idle"], slvt_port["workload"] + slvt_top["workload"])

    ratio = 100 * cells["idle"] / cells["workload"]
    idle_mw = 1e3 * cells["idle"]
    printf "\n  idle over full-load power of the function cells alone: %.2f%%\n", 100 * (cells["idle"] - spares["idle"]) / (cells["workload"] - spares["workload"])
    printf "  %-8s %-56s %s\n", "limit", "idle standard-cell power, spares included", "verdict"
    printf "  %-8s %-56s %s\n", "ratio", sprintf("%.2f%% of full load, at most %d%%", ratio, ratio_limit), (ratio <= ratio_limit ? "pass" : "MISS")
    printf "  %-8s %-56s %s\n", "budget", sprintf("%.3f mW, at most %.2f mW", idle_mw, budget_mw), (idle_mw <= budget_mw ? "pass" : "MISS")
    if (ratio > ratio_limit) print "ratio\tover " ratio_limit "% of full load" > judged
    if (idle_mw > budget_mw) print "budget\tover the package budget of " budget_mw " mW" > judged
  }' "$work/idle.power.tsv" "$work/workload.power.tsv" || verdict=$?

if [ "$verdict" -ne 0 ]; then
  echo "$tool $name: FAIL, no verdict: switching nets without activity (lost), most nets without any, or a missing figure"
  exit 2
fi
if [ -s "$work/judged.txt" ]; then
  echo "$tool $name: FAIL, idle power $(cut -f2 "$work/judged.txt" | paste -sd'|' | sed 's/|/ and /')"
  exit 1
fi
echo "$tool $name: PASS"
