#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_resets.sh
# Build and run the reset bench
# -----------------------------------------------------------------------------

# Usage: run_resets.sh [PERIOD], a core period in ns or "design" (the
# default) for core_clk's period in design.json. Exit 0 pass, 1 fail (an RTL
# assertion counts as a failure), 2 no verdict.
set -uo pipefail
caller=$PWD
cd "$(dirname "$0")/../.."

build=${UNIT_BUILD:-build/unit_resets}
mkdir -p "$build"
start=$(date +%s.%N)

# The design file of this tree, or of the folder the script was started from
# when this tree is a patched copy that holds rtl/ and tb/ alone
design=design.json
[ -f "$design" ] || design=$caller/design.json

design_field() {
  python3 - "$design" "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
if sys.argv[2] == "period":
    clocks = [c for c in design.get("clocks", []) if c.get("port") == "core_clk"]
    if len(clocks) != 1 or not isinstance(clocks[0].get("period_ns"), (int, float)):
        sys.exit("%s: %d core_clk entries with a period_ns, not 1" % (sys.argv[1], len(clocks)))
    print(clocks[0]["period_ns"])
else:
    print("\n".join(design["files"]))
EOF
}

period=${1:-design}
if [ "$period" = design ]; then
  if ! period=$(design_field period); then
    echo "Reset bench: no core_clk period in $design, no verdict"
    exit 2
  fi
fi
if ! [[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "Reset bench: core period '$period' is not a number of ns, no verdict"
  exit 2
fi
if ! files=$(design_field files); then
  echo "Reset bench: no RTL list in $design, no verdict"
  exit 2
fi
mapfile -t rtl <<< "$files"
mapfile -t models < <(grep -v '^\s*\(#\|$\)' tb/models.f)

# Build
# Exit 2 whenever no verdict is printed, so that a fault twin never takes a
# broken build or a crash for a caught fault
if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-assign unique --x-initial unique -j 4 --top-module resets_tb \
    --Mdir "$build/obj" -o resets_tb "${models[@]}" "${rtl[@]}" tb/unit/resets_tb.sv > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "Reset bench: build failed, no verdict"
  exit 2
fi

# Run
# A failed assertion counts as an error and the run goes on to its verdict
log="$build/run_${period}ns.log"
status=0
timeout 120 "$build/obj/resets_tb" +verilator+seed+1 +verilator+rand+reset+2 +verilator+error+limit+1000000 \
  "+period_ns=$period" > "$log" 2>&1 || status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

grep -E '^ERROR' "$log" | head -40 || true
grep -E 'Assertion failed' "$log" | head -10 || true
grep -E '^(FIGURE|NOTE)' "$log" || true
assertions=$(grep -c 'Assertion failed' "$log" || true)
echo "Reset bench at a core period of $period ns: $assertions assertion failures," \
  "$(printf '%.1f' "$seconds") s with the build, log $log"

# Verdict
verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1 || true)
ran=$(sed -n 's/^FIGURE core_period_ps //p' "$log")
if [ -z "$verdict" ]; then
  echo "no verdict (exit $status)"
  exit 2
elif ! awk -v ran="$ran" -v asked="$period" 'BEGIN { exit !(ran != "" && ran - asked * 1000 < 0.5 && asked * 1000 - ran < 0.5) }'; then
  echo "no verdict: ran at ${ran:-no} ps, not $period ns"
  exit 2
elif [ "$verdict" = "BENCH FAIL" ] || [ "$assertions" -gt 0 ]; then
  echo "BENCH FAIL"
  exit 1
elif [ $status -ne 0 ]; then
  echo "no verdict (BENCH PASS, but exit $status)"
  exit 2
fi
echo "BENCH PASS"
exit 0
