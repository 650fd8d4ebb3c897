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
# a copy of HANDOFF. VIEWS_CORNERS and VIEWS_MODES narrow the matrix. A
# difference is view slack less flat slack, so a positive one is an
# optimistic view. Exit 0 when no view is more than 5 ps optimistic on a
# port, 1 when one is, 2 no verdict.
tool=view_agreement
handoff=${1:-build/handoff}
build=${VIEWS_BUILD:-build}
limit=5
corners=(${VIEWS_CORNERS:-SS TT FF})
modes=(${VIEWS_MODES:-func shift})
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
for corner in "${corners[@]}"; do
  [[ $corner =~ ^(SS|TT|FF)$ ]] || no_verdict "unknown corner $corner"
done
for mode in "${modes[@]}"; do
  [[ $mode =~ ^(func|shift)$ ]] || no_verdict "unknown mode $mode"
done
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

for corner in "${corners[@]}"; do
  for view in "$handoff/ibuf_$corner.lib" "$port_views/ibuf_port_$corner.lib"; do
    [ -s "$view" ] || missing "$view"
  done
done
for mode in "${modes[@]}"; do
  [ -s "$handoff/ibuf.$mode.sdc" ] || missing "$handoff/ibuf.$mode.sdc"
done
views ibuf_port
views ibuf
echo "$tool: top's views in $handoff, partition's in $port_views"
echo "$tool: flat netlists from the ${views_from[ibuf]} and the ${views_from[ibuf_port]}"
echo "$tool: corners ${corners[*]}, modes ${modes[*]}"

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

# Sequential cells of the shift mode, whose clock gates lose the conditions
# of their clock arcs (view_agreement.tcl)
cells=$work/cells
mkdir -p "$cells"
if [[ " ${modes[*]} " == *" shift "* ]]; then
  for corner in "${corners[@]}"; do
    for library in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_{LVT,SLVT}_${corner}_nldm_*.lib; do
      [ -f "$library" ] || missing "$library"
      awk '
        /^ *cell *\(/ { gate = /ICG/ }
        /^ *pin *\(/ { clock_out = /GCLK/ }
        /^ *(timing|internal_power) *\(/ { arc = /timing/ }
        gate && clock_out && arc && /^ *(when|sdf_cond) *:/ { next }
        { print }' "$library" > "$cells/$(basename "$library")"
      removed=$(( $(wc -l < "$library") - $(wc -l < "$cells/$(basename "$library")") ))
      [ "$removed" -gt 0 ] || no_verdict "no clock gate conditions in $library"
    done
  done
fi

# One session a side, corner and mode, each on one thread, all side by side
# (about 1.7 GB each). The top's views take their budgets' clock arrivals
# from the flat sessions, so they come second.
first=()
second=()
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    first+=("flat_${corner}_$mode" "port_${corner}_$mode")
    second+=("view_${corner}_$mode")
  done
done

start=$(date +%s)
runs=0
for wave in "${first[*]}" "${second[*]}"; do
  pids=()
  for run in $wave; do
    IFS=_ read -r side corner mode <<< "$run"
    MEASURE_SIDE=$side MEASURE_CORNER=$corner MEASURE_MODE=$mode MEASURE_HANDOFF=$handoff MEASURE_OUT=$work/$run \
      MEASURE_REFERENCE=$work/flat_${corner}_$mode.reference.tsv MEASURE_PORT_VIEW=$port_views/ibuf_port_$corner.lib MEASURE_CELLS=$cells \
      MEASURE_TOP_NETLIST=${netlist[ibuf]} MEASURE_TOP_SPEF=${spef[ibuf,$corner]} \
      MEASURE_PORT_NETLIST=${netlist[ibuf_port]} MEASURE_PORT_SPEF=${spef[ibuf_port,$corner]} \
      sta -no_splash -threads 1 -exit scripts/view_agreement.tcl > "$work/$run.log" 2>&1 &
    pids+=($!)
    runs=$((runs + 1))
  done
  broken=()
  index=0
  for run in $wave; do
    if ! wait "${pids[$index]}" || ! grep -q "^$tool: ${run//_/ } done" "$work/$run.log"; then
      grep -m3 -E '^Error' "$work/$run.log" >&2 || true
      broken+=("$run")
    fi
    index=$((index + 1))
  done
  [ ${#broken[@]} -eq 0 ] || no_verdict "${broken[*]} gave no result, logs in $work"
done
echo "$tool: $runs sessions in $(( $(date +%s) - start )) s"

# Result files of one side in table order: session_files SIDE SUFFIX
session_files() {
  for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
      echo "$work/${1}_${corner}_$mode.$2"
    done
  done
}

# Both sides of every port or pin, one row a mode, corner and name. The
# awk program GROUPS defines group(name, states), states being the four
# slacks (view setup, view hold, flat setup, flat hold).
# Usage: pair VIEW_SIDE SUFFIX GROUPS
pair() {
  awk -F'\t' -v OFS='\t' -v view="$1" "$3"'
    FNR == 1 {
      file = FILENAME; sub(/.*\//, "", file); split(file, part, /[_.]/)
      run = part[3] "\t" part[2]
      if (!(run in rank)) { rank[run] = ++runs; order[runs] = run }
    }
    part[1] == view { mine[run, $1] = $3 "\t" $4; direction[$1] = $2 }
    part[1] == "flat" { flat[run, $1] = $3 "\t" $4 }
    # "-" where neither side times a check, "one side" where one alone does
    function difference(a, b) {
      if (a ~ /^-?[0-9.]+$/ && b ~ /^-?[0-9.]+$/) return sprintf("%.1f", a - b)
      if (a ~ /^-?[0-9.]+$/ || b ~ /^-?[0-9.]+$/) return "one side"
      return "-"
    }
    END {
      for (r = 1; r <= runs; r++) {
        for (name in direction) {
          if (!((order[r], name) in mine)) continue
          split(mine[order[r], name], v, "\t")
          split(flat[order[r], name], f, "\t")
          print r, order[r], name, direction[name], group(name, v[1] " " v[2] " " f[1] " " f[2]), \
            v[1], f[1], difference(v[1], f[1]), v[2], f[2], difference(v[2], f[2])
        }
      }
    }' $(session_files "$1" "$2") $(session_files flat "$2") \
  | sort -t $'\t' -k1,1n -k6,6 -k4,4V | cut -f2- \
  | { printf 'mode\tcorner\tname\tdirection\tgroup\tview_setup_ps\tflat_setup_ps\tsetup_diff_ps\tview_hold_ps\tflat_hold_ps\thold_diff_ps\n'; cat; }
}

# Range of the differences per group, one table a mode with a column a check
# and corner. Usage: span TABLE ORDER
span() {
  local mode
  for mode in "${modes[@]}"; do
    awk -F'\t' -v mode="$mode" -v order="$2" -v corner_list="${corners[*]}" '
      NR > 1 && $1 == mode {
        count[$5, $2]++
        add($5, "setup", $2, $8)
        add($5, "hold", $2, $11)
      }
      function add(group, check, corner, value) {
        if (value !~ /^-?[0-9.]+$/) return
        key = group SUBSEP check SUBSEP corner
        if (!(key in low) || value < low[key]) low[key] = value
        if (!(key in high) || value > high[key]) high[key] = value
      }
      function range(key) { return key in low ? sprintf("%+.1f..%+.1f", low[key], high[key]) : "no check" }
      END {
        n = split(corner_list, corner, " ")
        printf "\n  %-11s %5s", mode, "pins"
        for (c = 1; c <= n; c++) printf "  %-13s", "setup " corner[c]
        for (c = 1; c <= n; c++) printf "  %-13s", "hold " corner[c]
        printf "\n"
        groups = split(order, name, " ")
        for (g = 1; g <= groups; g++) {
          printf "  %-11s %5d", name[g], count[name[g], corner[1]]
          for (c = 1; c <= n; c++) printf "  %-13s", range(name[g] SUBSEP "setup" SUBSEP corner[c])
          for (c = 1; c <= n; c++) printf "  %-13s", range(name[g] SUBSEP "hold" SUBSEP corner[c])
          printf "\n"
        }
      }' "$1"
  done
}

# Worst difference per level, mode, corner, check and group, for the notes
worst() {
  awk -F'\t' -v OFS='\t' -v level="$2" '
    NR > 1 {
      check("setup", $8)
      check("hold", $11)
    }
    function check(name, value,    key) {
      if (value !~ /^-?[0-9.]+$/) return
      key = $1 OFS $2 OFS name OFS $5
      count[key]++
      if (!(key in high) || value + 0 > high[key] + 0) { high[key] = value; at[key] = $3 }
      if (!(key in low) || value + 0 < low[key] + 0) low[key] = value
      if (!(key in seen)) { seen[key]; order[++keys] = key }
    }
    END { for (k = 1; k <= keys; k++) print level, order[k], count[order[k]], low[order[k]], high[order[k]], at[order[k]] }
  ' "$1"
}

# -----------------------------------------------------------------------------
# Top's ports
# -----------------------------------------------------------------------------

# A port may go without a path only where the routed netlist leaves it
# without a load.
pair view ports.tsv '
  function group(port, states) {
    if (states ~ /^((reset|held) ?)+$/) return substr(states, 1, index(states " ", " ") - 1)
    if (states == "untimed untimed unloaded unloaded") return "unloaded"
    if (port ~ /^rx[0-9]+_/) return port ~ /_fill\[/ ? "rx{n}_fill" : "rx{n}_*"
    if (port ~ /^(out|apb)_/) return substr(port, 1, 4) "*"
    if (port ~ /^scan_(in|out)\[/) return substr(port, 1, index(port, "[") - 1)
    return "others"
  }' > "$work/ports.tsv"

for note in "reset:resets, their bounds are exceptions on inner pins" "held:held by case analysis" "unloaded:inputs without a load"; do
  ports=$(awk -F'\t' -v group="${note%%:*}" '$5 == group && !seen[$3]++ { printf " %s", $3 }' "$work/ports.tsv")
  [ -z "$ports" ] || echo "$tool: left out, ${note#*:}:$ports"
done
echo
echo "$tool: top's views, ports of ibuf, view less flat in ps"
span "$work/ports.tsv" "rx{n}_* out_* rx{n}_fill scan_in scan_out apb_* others"

# View tree delay against the latest flat arrival at a port register. Both
# modes share the tree, so the functional mode alone is shown.
if [[ " ${modes[*]} " == *" func "* ]]; then
  printf '\n  %-8s' clock
  for corner in "${corners[@]}"; do printf '  %8s %8s %7s' "view_$corner" "flat_$corner" diff; done
  echo
  for corner in "${corners[@]}"; do
    for side in view flat; do sort -o "$work/${side}_${corner}_func.clocks.tsv" "$work/${side}_${corner}_func.clocks.tsv"; done
  done
  paste $(for corner in "${corners[@]}"; do echo "$work"/{view,flat}_${corner}_func.clocks.tsv; done) | awk -F'\t' '
    function pair(view, flat) { return flat == "-" ? sprintf("  %8.1f %8s %7s", view, "-", "-") : sprintf("  %8.1f %8.1f %+7.1f", view, flat, view - flat) }
    { line = "  " sprintf("%-8s", $1); for (i = 2; i < NF; i += 4) line = line pair($i, $(i + 2)); print line }'
fi

# -----------------------------------------------------------------------------
# Partition's pins
# -----------------------------------------------------------------------------

# The reset pins have no hold check on either side, since the constraints
# bound them by setup alone.
pair port pins.tsv '
  function group(pin, states,    name) {
    if (states ~ /^(held ?)+$/) return "held"
    name = pin; sub(/^[^\/]*\//, "", name); sub(/\[.*/, "", name)
    if (name ~ /^rx_(data|bytes|valid|start|end|error)$/) return "rx_*"
    if (name ~ /^(beat|cfg|cnt)_/) return substr(name, 1, index(name, "_")) "*"
    if (name ~ /^(rx_fill|region_free|scan_in|scan_out)$/) return name
    if (name ~ /rst/) return "resets"
    return "others"
  }' > "$work/pins.tsv"

held=$(awk -F'\t' '$5 == "held" && !seen[$3]++ { printf " %s", $3 }' "$work/pins.tsv")
[ -z "$held" ] || echo "$tool: left out, held by case analysis:$held"
echo
echo "$tool: partition's views in the top, pins of u_port0 to u_port3, view less flat in ps"
span "$work/pins.tsv" "rx_* rx_fill beat_* cfg_* region_free cnt_* scan_in scan_out others resets"

{
  printf 'level\tmode\tcorner\tcheck\tgroup\tnumber\tlow_ps\thigh_ps\tworst\n'
  worst "$work/ports.tsv" ibuf
  worst "$work/pins.tsv" ibuf_port
} > "$work/matrix.tsv"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

# A check that flat timing makes and the view does not is as optimistic as
# any. One that only the view makes is listed.
echo
echo "$tool: per-port tables in $work/ports.tsv and $work/pins.tsv, worst per group in $work/matrix.tsv"
one_sided=$(awk -F'\t' '
  FNR > 1 && $5 !~ /^(reset|held|unloaded)$/ {
    if ($8 == "one side") printf "%s %s setup, %s %s: view %s, flat %s\n", $1, $2, $5, $3, $6, $7
    if ($11 == "one side") printf "%s %s hold, %s %s: view %s, flat %s\n", $1, $2, $5, $3, $9, $10
  }' "$work/ports.tsv" "$work/pins.tsv")
view_only=$(grep -E 'flat (untimed|unloaded)$' <<< "$one_sided" || true)
flat_only=$(grep -vE 'flat (untimed|unloaded)$' <<< "$one_sided" || true)
if [ -n "$view_only" ]; then
  echo "$tool: $(wc -l <<< "$view_only") checks that only the views make, the first:"
  head -n 5 <<< "$view_only" | sed 's/^/  /'
fi

optimistic=$(awk -F'\t' -v limit=$limit '
  FNR > 1 && $5 !~ /^(reset|held|unloaded)$/ {
    if ($8 ~ /^-?[0-9.]+$/ && $8 > limit) printf "%+7.1f  %s %s setup, %s %s\n", $8, $1, $2, $5, $3
    if ($11 ~ /^-?[0-9.]+$/ && $11 > limit) printf "%+7.1f  %s %s hold, %s %s\n", $11, $1, $2, $5, $3
  }' "$work/ports.tsv" "$work/pins.tsv")
verdict=0
if [ -n "$flat_only" ]; then
  echo "$tool: FAIL, $(wc -l <<< "$flat_only") checks that flat timing makes and the views do not, the first:"
  head -n 10 <<< "$flat_only" | sed 's/^/  /'
  verdict=1
fi
if [ -n "$optimistic" ]; then
  echo "$tool: FAIL, $(wc -l <<< "$optimistic") checks read more than $limit ps optimistic, the worst:"
  sort -gr <<< "$optimistic" | sed -n '1,10s/^/  /p'
  verdict=1
fi
[ $verdict -eq 0 ] || exit 1
echo "$tool: PASS, no view more than $limit ps optimistic in ${#modes[@]} modes and ${#corners[@]} corners"
