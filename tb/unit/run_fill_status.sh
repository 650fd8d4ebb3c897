#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_fill_status.sh
# Build and run the fill status unit testbench
# -----------------------------------------------------------------------------

# Usage: run_fill_status.sh [PERIOD ...], each a core period in ns or
# "design" (the default) for core_clk's period in design.json. One build, one
# run and log a period. Exit 0 when every run passes, 1 when every run
# fails, 3 when they disagree and 2 without a verdict, so that a fault twin
# counts a fault caught at one period only as a miss.
set -uo pipefail
caller=$PWD
cd "$(dirname "$0")/../.."

build=${UNIT_BUILD:-build/unit_fill}
mkdir -p "$build"
start=$(date +%s.%N)

# Core period of the design, from the one place that holds it: design.json
# of this tree, or of the folder the script was started from when this tree
# is a patched copy that holds rtl/ and tb/ alone
design=design.json
[ -f "$design" ] || design=$caller/design.json
design_period() {
  python3 - "$design" <<'EOF'
import json, sys
clocks = [c for c in json.load(open(sys.argv[1])).get("clocks", []) if c.get("port") == "core_clk"]
if len(clocks) != 1 or not isinstance(clocks[0].get("period_ns"), (int, float)):
    sys.exit("%s: %d core_clk entries with a period_ns, not 1" % (sys.argv[1], len(clocks)))
print(clocks[0]["period_ns"])
EOF
}

periods=()
for period in "${@:-design}"; do
  if [ "$period" = design ]; then
    if ! period=$(design_period); then
      echo "fill status bench: no core_clk period in $design, no verdict"
      exit 2
    fi
  fi
  if ! [[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    echo "fill status bench: core period '$period' is not a number of ns, no verdict"
    exit 2
  fi
  # The same period twice runs once
  case " ${periods[*]-} " in
    *" $period "*) ;;
    *) periods+=("$period") ;;
  esac
done

# Build
# Exit 2 whenever no verdict is printed, so that a fault twin never takes a
# broken build or a crash for a caught fault
sources=(rtl/ibuf_pkg.sv rtl/ibuf_sync.sv rtl/ibuf_reset_sync.sv rtl/port_fill_status.sv tb/unit/fill_status_tb.sv)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique -j 4 --top-module fill_status_tb \
    --Mdir "$build/obj" -o fill_status_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "fill status bench: build failed, no verdict"
  exit 2
fi

# Runs, one a period
passes=0
fails=0
silent=0
for period in "${periods[@]}"; do
  log="$build/run_${period}ns.log"
  run_start=$(date +%s.%N)
  status=0
  timeout 120 "$build/obj/fill_status_tb" +verilator+seed+1 +verilator+rand+reset+2 +seed=1 "+period_ns=$period" \
    > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)

  echo "fill status bench at a core period of $period ns"
  grep -E '^TEST .* FAIL' "$log" | sed 's/^/  /' || true
  grep -E '^ERROR' "$log" | head -40 | sed 's/^/  /' || true
  grep -E '^FIGURE' "$log" | sed 's/^/  /' || true
  passed=$(grep -cE '^TEST .* PASS$' "$log" || true)
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1 || true)
  # A run at any other period than the one asked for has no verdict
  ran=$(sed -n 's/^FIGURE core_period_ps //p' "$log")
  if [ -n "$verdict" ] && ! awk -v ran="$ran" -v asked="$period" \
       'BEGIN { exit !(ran != "" && ran - asked * 1000 < 0.5 && asked * 1000 - ran < 0.5) }'; then
    verdict=""
    status="ran at ${ran:-no} ps, not $period ns"
  fi
  echo "  $passed tests passed, $(printf '%.1f' "$seconds") s, log $log"
  echo "  period $period ns: ${verdict:-no verdict (exit $status)}"
  if [ "$verdict" = "BENCH PASS" ] && [ $status -eq 0 ]; then
    passes=$((passes + 1))
  elif [ "$verdict" = "BENCH FAIL" ]; then
    fails=$((fails + 1))
  else
    silent=$((silent + 1))
  fi
done
seconds=$(echo "$(date +%s.%N) - $start" | bc)
echo "fill status bench: ${#periods[@]} runs (${periods[*]} ns), $passes passed, $fails failed," \
  "$silent with no verdict, $(printf '%.1f' "$seconds") s with the build"

# Verdict over the runs
if [ $silent -gt 0 ]; then
  echo "no verdict"
  exit 2
elif [ $fails -eq 0 ]; then
  echo "BENCH PASS"
  exit 0
elif [ $passes -eq 0 ]; then
  echo "BENCH FAIL"
  exit 1
fi
echo "BENCH FAIL at some periods only"
exit 3
