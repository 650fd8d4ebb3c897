#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# view_agreement.sh
# Top's timing views against flat routed timing
# -----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

# Usage: scripts/view_agreement.sh [HANDOFF]
# A difference is view slack less flat slack, so a positive one is an
# optimistic view. Exit 0 with the tables, 2 no verdict.
tool=view_agreement
handoff=${1:-build/handoff}
source scripts/views.sh

no_verdict() {
  echo "$tool: FAIL, no verdict: $1"
  exit 2
}
# views.sh calls this for a missing netlist or DEF
missing() { no_verdict "$1 is missing"; }

for view in ibuf_SS.lib ibuf_FF.lib ibuf.func.sdc; do
  [ -s "$handoff/$view" ] || missing "$handoff/$view"
done
views ibuf_port
views ibuf
work=$MEASURE_DIR/views
rm -rf "$work"
mkdir -p "$work"
echo "$tool: views in $handoff, flat netlists from the ${views_from[ibuf]} and the ${views_from[ibuf_port]}"

# Setup at SS and hold at FF, one session each on one thread. The flat
# sessions come first, since the views take their budgets' clock arrivals.
start=$(date +%s)
runs=(view_SS view_FF flat_SS flat_FF)
for side in flat view; do
  pids=()
  for corner in SS FF; do
    run=${side}_$corner
    MEASURE_SIDE=$side MEASURE_CORNER=$corner MEASURE_HANDOFF=$handoff MEASURE_OUT=$work/$run \
      MEASURE_REFERENCE=$work/flat_$corner.reference.tsv \
      MEASURE_TOP_NETLIST=${netlist[ibuf]} MEASURE_TOP_SPEF=${spef[ibuf,$corner]} \
      MEASURE_PORT_NETLIST=${netlist[ibuf_port]} MEASURE_PORT_SPEF=${spef[ibuf_port,$corner]} \
      sta -no_splash -threads 1 -exit scripts/view_agreement.tcl > "$work/$run.log" 2>&1 &
    pids+=($!)
  done
  broken=()
  for index in 0 1; do
    run=${side}_$([ $index -eq 0 ] && echo SS || echo FF)
    if ! wait "${pids[$index]}" || ! grep -q "^$tool: $side ${run#*_} done" "$work/$run.log"; then
      grep -m3 -E '^Error' "$work/$run.log" >&2 || true
      broken+=("$run")
    fi
  done
  [ ${#broken[@]} -eq 0 ] || no_verdict "${broken[*]} gave no result, logs in $work"
done
echo "$tool: ${#runs[@]} sessions in $(( $(date +%s) - start )) s"

# Per-port table. A port may go without a path only where the routed netlist
# leaves it without a load.
awk -F'\t' -v OFS='\t' '
  FNR == 1 { run = FILENAME; sub(/.*\//, "", run); sub(/\..*/, "", run) }
  { slack[run, $1] = $3; states[$1] = states[$1] " " $3; direction[$1] = $2 }
  END {
    print "port", "direction", "group", "view_setup_ps", "flat_setup_ps", "setup_diff_ps", "view_hold_ps", "flat_hold_ps", "hold_diff_ps"
    for (port in states) {
      group = "others"
      if (port ~ /^rx[0-9]+_/) group = port ~ /_fill\[/ ? "rx{n}_fill" : "rx{n}_*"
      if (port ~ /^(out|apb)_/) group = substr(port, 1, 4) "*"
      if (port ~ /^scan_(in|out)\[/) group = substr(port, 1, index(port, "[") - 1)
      if (states[port] ~ /^( (reset|held))+$/) group = slack["view_SS", port]
      else if (states[port] == " untimed unloaded untimed unloaded") group = "unloaded"
      else if (states[port] !~ /^( -?[0-9.]+){4}$/) group = "untimed"
      printf "%s\t%s\t%s\t%s\t%s\t%.1f\t%s\t%s\t%.1f\n", port, direction[port], group, slack["view_SS", port], slack["flat_SS", port], \
        slack["view_SS", port] - slack["flat_SS", port], slack["view_FF", port], slack["flat_FF", port], slack["view_FF", port] - slack["flat_FF", port]
    }
  }
' "$work"/{view_SS,flat_SS,view_FF,flat_FF}.ports.tsv | sort -t $'\t' -k3,3 -k1,1V > "$work/ports.tsv"

untimed=$(awk -F'\t' '$3 == "untimed" { print $1 }' "$work/ports.tsv")
[ -z "$untimed" ] || no_verdict "$(wc -w <<< "$untimed") ports without a path on one side: $(head -n 3 <<< "$untimed" | tr '\n' ' ')"
for note in "reset:resets, their bounds are exceptions on inner pins" "held:held by case analysis" "unloaded:inputs without a load"; do
  ports=$(awk -F'\t' -v group="${note%%:*}" '$3 == group { printf " %s", $1 }' "$work/ports.tsv")
  [ -z "$ports" ] || echo "$tool: left out, ${note#*:}:$ports"
done

# Groups, view slack less flat slack
awk -F'\t' '
  NR > 1 { count[$3]++; setup[$3] = setup[$3] " " $6; hold[$3] = hold[$3] " " $9 }
  function span(values,    list, n, low, high) {
    n = split(values, list, " "); low = high = list[1]
    while (n > 1) { low = list[n] < low ? list[n] : low; high = list[n] > high ? list[n] : high; n-- }
    return sprintf("  %+8.1f..%+8.1f", low, high)
  }
  END {
    printf "\n  %-11s %5s  %-20s  %-20s\n", "group", "ports", "setup SS, ps", "hold FF, ps"
    split("rx{n}_* out_* rx{n}_fill scan_in scan_out apb_* others", order, " ")
    for (g = 1; g <= 7; g++) print sprintf("  %-11s %5d", order[g], count[order[g]]) (count[order[g]] ? span(setup[order[g]]) span(hold[order[g]]) : "")
  }' "$work/ports.tsv"

# View tree delay against the latest flat arrival at a port register
printf '\n  %-8s  %8s %8s %7s  %8s %8s %7s\n' clock view_SS flat_SS diff view_FF flat_FF diff
for run in "${runs[@]}"; do sort -o "$work/$run.clocks.tsv" "$work/$run.clocks.tsv"; done
paste "$work"/{view_SS,flat_SS,view_FF,flat_FF}.clocks.tsv | awk -F'\t' '
  function pair(view, flat) { return flat == "-" ? sprintf("  %8.1f %8s %7s", view, "-", "-") : sprintf("  %8.1f %8.1f %+7.1f", view, flat, view - flat) }
  { print "  " sprintf("%-8s", $1) pair($2, $4) pair($6, $8) }'
echo "$tool: per-port table in $work/ports.tsv"
