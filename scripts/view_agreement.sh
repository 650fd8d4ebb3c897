#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# view_agreement.sh
# Timing views of both levels against flat routed timing
# -----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

# Usage: scripts/view_agreement.sh [HANDOFF]
# VIEWS_BUILD names the build whose layouts and sign-off runs are read, and
# VIEWS_PORT the folder of the partition's timing views (HANDOFF). VIEWS_FAULT
# names a sed script from tests/cases that edits the view VIEWS_FAULT_VIEW in
# a copy of HANDOFF. A difference is view slack less flat slack, so a
# positive one is an optimistic view. Exit 0 when no view is more than 5 ps
# optimistic on a port, 1 when one is, 2 no verdict.
tool=view_agreement
handoff=${1:-build/handoff}
build=${VIEWS_BUILD:-build}
limit=5
PORT_DEF=${PORT_DEF:-$build/ibuf_port/final.def}
TOP_DEF=${TOP_DEF:-$build/ibuf/final.def}
PORT_SIGNOFF=${PORT_SIGNOFF:-$build/so_port_full}
TOP_SIGNOFF=${TOP_SIGNOFF:-$build/so_top_full}
MEASURE_DIR=${MEASURE_DIR:-$build/measure}
source scripts/views.sh

no_verdict() {
  echo "$tool: FAIL, no verdict: $1"
  exit 2
}
# views.sh calls this for a missing netlist or DEF
missing() { no_verdict "$1 is missing"; }

command -v sta > /dev/null || no_verdict "sta is not on PATH"
work=$MEASURE_DIR/views
rm -rf "$work"
mkdir -p "$work"

# Planted fault: links to every view, one of them replaced by an edited copy
if [ -n "${VIEWS_FAULT:-}" ]; then
  [ -f "$handoff/${VIEWS_FAULT_VIEW:-}" ] || no_verdict "no view ${VIEWS_FAULT_VIEW:-} to plant a fault in"
  copy=$work/handoff
  mkdir -p "$copy"
  for view in "$handoff"/*; do
    [ -f "$view" ] && ln -s "$(realpath "$view")" "$copy/"
  done
  rm "$copy/$VIEWS_FAULT_VIEW"
  sed -f "$VIEWS_FAULT" "$handoff/$VIEWS_FAULT_VIEW" > "$copy/$VIEWS_FAULT_VIEW"
  cmp -s "$handoff/$VIEWS_FAULT_VIEW" "$copy/$VIEWS_FAULT_VIEW" && no_verdict "$VIEWS_FAULT left $VIEWS_FAULT_VIEW unchanged"
  echo "$tool: planted $VIEWS_FAULT in $copy/$VIEWS_FAULT_VIEW"
  handoff=$copy
fi
port_views=${VIEWS_PORT:-$handoff}

for view in "$handoff"/ibuf_{SS,FF}.lib "$handoff"/ibuf.func.sdc "$port_views"/ibuf_port_{SS,FF}.lib; do
  [ -s "$view" ] || missing "$view"
done
views ibuf_port
views ibuf
echo "$tool: top's views in $handoff, partition's in $port_views"
echo "$tool: flat netlists from the ${views_from[ibuf]} and the ${views_from[ibuf_port]}"

# Setup at SS and hold at FF, one session each on one thread. The top's
# views take their budgets' clock arrivals from the flat sessions, so they
# come second.
start=$(date +%s)
runs=()
for wave in "flat_SS flat_FF port_SS port_FF" "view_SS view_FF"; do
  pids=()
  for run in $wave; do
    side=${run%_*}
    corner=${run#*_}
    MEASURE_SIDE=$side MEASURE_CORNER=$corner MEASURE_HANDOFF=$handoff MEASURE_OUT=$work/$run \
      MEASURE_REFERENCE=$work/flat_$corner.reference.tsv MEASURE_PORT_VIEW=$port_views/ibuf_port_$corner.lib \
      MEASURE_TOP_NETLIST=${netlist[ibuf]} MEASURE_TOP_SPEF=${spef[ibuf,$corner]} \
      MEASURE_PORT_NETLIST=${netlist[ibuf_port]} MEASURE_PORT_SPEF=${spef[ibuf_port,$corner]} \
      sta -no_splash -threads 1 -exit scripts/view_agreement.tcl > "$work/$run.log" 2>&1 &
    pids+=($!)
    runs+=($run)
  done
  broken=()
  index=0
  for run in $wave; do
    if ! wait "${pids[$index]}" || ! grep -q "^$tool: ${run%_*} ${run#*_} done" "$work/$run.log"; then
      grep -m3 -E '^Error' "$work/$run.log" >&2 || true
      broken+=("$run")
    fi
    index=$((index + 1))
  done
  [ ${#broken[@]} -eq 0 ] || no_verdict "${broken[*]} gave no result, logs in $work"
done
echo "$tool: ${#runs[@]} sessions in $(( $(date +%s) - start )) s"

# -----------------------------------------------------------------------------
# Top's ports
# -----------------------------------------------------------------------------

# A port may go without a path only where the routed netlist leaves it
# without a load.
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
' "$work"/{view_SS,flat_SS,view_FF,flat_FF}.ports.tsv | { read -r header; echo "$header"; sort -t $'\t' -k3,3 -k1,1V; } > "$work/ports.tsv"

untimed=$(awk -F'\t' '$3 == "untimed" { print $1 }' "$work/ports.tsv")
[ -z "$untimed" ] || no_verdict "$(wc -w <<< "$untimed") ports without a path on one side: $(head -n 3 <<< "$untimed" | tr '\n' ' ')"
for note in "reset:resets, their bounds are exceptions on inner pins" "held:held by case analysis" "unloaded:inputs without a load"; do
  ports=$(awk -F'\t' -v group="${note%%:*}" '$3 == group { printf " %s", $1 }' "$work/ports.tsv")
  [ -z "$ports" ] || echo "$tool: left out, ${note#*:}:$ports"
done

# Groups of a table, view slack less flat slack: span ROWS ORDER
span() {
  awk -F'\t' -v order="$2" '
    NR > 1 { count[$3]++; setup[$3] = setup[$3] " " $6; hold[$3] = hold[$3] " " $9 }
    function span(values,    list, n, low, high) {
      n = split(values, list, " "); low = high = list[1]
      while (n > 1) { low = list[n] < low ? list[n] : low; high = list[n] > high ? list[n] : high; n-- }
      return sprintf("  %+8.1f..%+8.1f", low, high)
    }
    END {
      printf "\n  %-11s %5s  %-20s  %-20s\n", "group", "ports", "setup SS, ps", "hold FF, ps"
      groups = split(order, names, " ")
      for (g = 1; g <= groups; g++) print sprintf("  %-11s %5d", names[g], count[names[g]]) (count[names[g]] ? span(setup[names[g]]) span(hold[names[g]]) : "")
    }' "$1"
}
echo
echo "$tool: top's views, ports of ibuf"
span "$work/ports.tsv" "rx{n}_* out_* rx{n}_fill scan_in scan_out apb_* others"

# View tree delay against the latest flat arrival at a port register
printf '\n  %-8s  %8s %8s %7s  %8s %8s %7s\n' clock view_SS flat_SS diff view_FF flat_FF diff
for run in flat_SS flat_FF view_SS view_FF; do sort -o "$work/$run.clocks.tsv" "$work/$run.clocks.tsv"; done
paste "$work"/{view_SS,flat_SS,view_FF,flat_FF}.clocks.tsv | awk -F'\t' '
  function pair(view, flat) { return flat == "-" ? sprintf("  %8.1f %8s %7s", view, "-", "-") : sprintf("  %8.1f %8.1f %+7.1f", view, flat, view - flat) }
  { print "  " sprintf("%-8s", $1) pair($2, $4) pair($6, $8) }'

# -----------------------------------------------------------------------------
# Partition's pins
# -----------------------------------------------------------------------------

# The reset pins have no hold check on either side, since the constraints
# bound them by setup alone.
awk -F'\t' -v OFS='\t' '
  FNR == 1 { run = FILENAME; sub(/.*\//, "", run); sub(/\..*/, "", run) }
  { slack[run, $1] = $3; states[$1] = states[$1] " " $3; direction[$1] = $2 }
  END {
    print "pin", "direction", "group", "view_setup_ps", "flat_setup_ps", "setup_diff_ps", "view_hold_ps", "flat_hold_ps", "hold_diff_ps"
    for (pin in states) {
      name = pin; sub(/^[^\/]*\//, "", name); sub(/\[.*/, "", name)
      group = "others"
      if (name ~ /^rx_(data|bytes|valid|start|end|error)$/) group = "rx_*"
      else if (name ~ /^(beat|cfg|cnt)_/) group = substr(name, 1, index(name, "_")) "*"
      else if (name ~ /^(rx_fill|region_free|scan_in|scan_out)$/) group = name
      else if (name ~ /rst/) group = "resets"
      if (states[pin] ~ /^( held)+$/) group = "held"
      else if (states[pin] !~ /^( -?[0-9.]+){4}$/ && group != "resets") group = "untimed"
      printf "%s\t%s\t%s\t%s\t%s\t%.1f\t%s\t%s\t%.1f\n", pin, direction[pin], group, slack["port_SS", pin], slack["flat_SS", pin], \
        slack["port_SS", pin] - slack["flat_SS", pin], slack["port_FF", pin], slack["flat_FF", pin], slack["port_FF", pin] - slack["flat_FF", pin]
    }
  }
' "$work"/{port_SS,flat_SS,port_FF,flat_FF}.pins.tsv | { read -r header; echo "$header"; sort -t $'\t' -k3,3 -k1,1V; } > "$work/pins.tsv"

untimed=$(awk -F'\t' '$3 == "untimed" { print $1 }' "$work/pins.tsv")
[ -z "$untimed" ] || no_verdict "$(wc -w <<< "$untimed") partition pins without a path on one side: $(head -n 3 <<< "$untimed" | tr '\n' ' ')"
held=$(awk -F'\t' '$3 == "held" { printf " %s", $1 }' "$work/pins.tsv")
[ -z "$held" ] || echo "$tool: left out, held by case analysis:$held"
echo
echo "$tool: partition's views in the top, pins of u_port0 to u_port3"
span "$work/pins.tsv" "rx_* rx_fill beat_* cfg_* region_free cnt_* scan_in scan_out others resets"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

echo
echo "$tool: per-port tables in $work/ports.tsv and $work/pins.tsv"
optimistic=$(awk -F'\t' -v limit=$limit '
  FNR > 1 && $3 !~ /^(reset|held|unloaded)$/ && ($6 > limit || $9 > limit) {
    printf "%+7.1f  %s %s, setup %+.1f, hold %+.1f\n", ($6 > $9 ? $6 : $9), $3, $1, $6, $9
  }' "$work/ports.tsv" "$work/pins.tsv")
if [ -n "$optimistic" ]; then
  echo "$tool: FAIL, $(wc -l <<< "$optimistic") ports read more than $limit ps optimistic, the worst:"
  sort -gr <<< "$optimistic" | sed -n '1,10s/^/  /p'
  exit 1
fi
echo "$tool: PASS, no view more than $limit ps optimistic"
