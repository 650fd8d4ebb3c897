#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# check_views.sh
# Every hand-off view loaded once, at both levels
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

# Usage: scripts/check_views.sh [HANDOFF] [FOLDER]
# VIEWS_LEVELS narrows the levels. VIEWS_FAULT names a sed script from
# tests/cases that edits the view VIEWS_FAULT_VIEW in a copy of HANDOFF.
# Exit 0 every view clean, 1 a broken view, 2 no verdict.
tool=check-views
handoff=${1:-build/handoff}
work=${2:-build/check_views}
levels=(${VIEWS_LEVELS:-ibuf_port ibuf})
corners=(SS TT FF)
THREADS=${THREADS:-4}

no_verdict() {
  echo "$tool: $1" >&2
  exit 2
}

command -v openroad > /dev/null || no_verdict "openroad is not on PATH"
"${PYTHON_EXE:-python3}" -c 'import klayout.db' 2> /dev/null || no_verdict "no klayout module in ${PYTHON_EXE:-python3}"
[ -d "${FLOW_HOME:-}/platforms/asap7" ] || no_verdict "no ASAP7 platform under FLOW_HOME"
[ -d "$handoff" ] || no_verdict "no hand-off folder $handoff"
rm -rf "$work"
mkdir -p "$work"

# Planted fault: links to every view, one of them replaced by an edited copy
if [ -n "${VIEWS_FAULT:-}" ]; then
  [ -f "$handoff/$VIEWS_FAULT_VIEW" ] || no_verdict "no view $VIEWS_FAULT_VIEW to plant a fault in"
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
echo "$tool: views of ${levels[*]} in $handoff"

broken=0
unable=0
declare -A faulty

# Prints a FAIL line and counts its view
fault() {
  echo "views: FAIL $1: $2"
  faulty[$1]=1
  broken=1
}

# Every view present
views=()
for level in "${levels[@]}"; do
  views+=("$level.v" "$level.lef" "$level.gds" "$level.func.sdc" "$level.shift.sdc")
  for corner in "${corners[@]}"; do
    views+=("${level}_$corner.lib" "${level}_$corner.spef")
  done
done
for view in "${views[@]}"; do
  [ -s "$handoff/$view" ] || fault "$view" "missing or empty"
done
[ $broken -eq 0 ] || { echo "$tool: hand-off incomplete"; exit 1; }

# No path of this machine inside a view
machine_path='(^|[^A-Za-z0-9_.$/])/(opt|var|work|home|tmp|root|usr|mnt|srv|etc|proc)/'
for view in "${views[@]}"; do
  found=$(grep -a -o -m 1 -E "$machine_path[^[:space:]\"';]*" "$handoff/$view" | head -n 1 | tr -cd '[:print:]' | sed 's|^[^/]*||')
  [ -z "$found" ] || fault "$view" "names a path of this machine, $found"
done

verdict() {
  local name=$1 status=$2
  grep -h '^views: ' "$work/$name.log"
  while read -r view; do
    faulty[$view]=1
  done < <(sed -n 's/^views: FAIL \([^:]*\):.*/\1/p' "$work/$name.log")
  case $status in
    0) ;;
    1) broken=1 ;;
    *) echo "$tool: $name gave no verdict (exit $status, log $work/$name.log)"; unable=1 ;;
  esac
}

# Netlist, parasitics and constraints, one session a corner side by side. The
# slow corner takes the func constraints and the fast one the shift
# constraints, so each SDC is read once.
start=$SECONDS
for level in "${levels[@]}"; do
  pids=()
  for corner in "${corners[@]}"; do
    case $corner in
      SS) mode=func ;;
      FF) mode=shift ;;
      *)  mode= ;;
    esac
    VIEWS_TASK=netlist VIEWS_LEVEL=$level VIEWS_CORNER=$corner VIEWS_MODE=$mode \
      VIEWS_DIR=$handoff VIEWS_OUT=$work \
      openroad -threads "$THREADS" -no_splash -exit scripts/check_views.tcl > "$work/${level}_$corner.log" 2>&1 &
    pids+=($!)
  done
  for index in "${!corners[@]}"; do
    wait "${pids[$index]}"
    verdict "${level}_${corners[$index]}" $?
  done

  # Abstract against the netlist's ports, then the layout against its cells
  VIEWS_TASK=abstract VIEWS_LEVEL=$level VIEWS_DIR=$handoff VIEWS_OUT=$work \
    openroad -threads "$THREADS" -no_splash -exit scripts/check_views.tcl > "$work/${level}_abstract.log" 2>&1
  verdict "${level}_abstract" $?

  if [ -f "$work/$level.masters" ] && [ -f "$work/$level.size" ]; then
    "${PYTHON_EXE:-python3}" scripts/check_views_gds.py "$handoff/$level.gds" "$level" "$work" \
      > "$work/${level}_gds.log" 2>&1
    verdict "${level}_gds" $?
  else
    echo "$tool: $level.gds not checked, the router sessions gave no cell list or outline"
    unable=1
  fi
done
echo "$tool: ${#views[@]} views in $((SECONDS - start)) s, logs in $work"

if [ $broken -ne 0 ]; then
  echo "$tool: FAIL, broken: $(printf '%s\n' "${!faulty[@]}" | sort | tr '\n' ' ')"
  exit 1
fi
if [ $unable -ne 0 ]; then
  echo "$tool: no verdict"
  exit 2
fi
echo "$tool: every view loads cleanly"
