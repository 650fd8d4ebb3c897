#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_store_fill.sh
# Build and run the store fill bench
# -----------------------------------------------------------------------------

# Usage: run_store_fill.sh [PERIOD], a core period in ns or "design" (the
# default) for core_clk's period in design.json. Exit 0 pass, 1 fail (an RTL
# assertion counts as a failure, apart from the writes into a full region that
# the bench makes on purpose), 2 no verdict.
set -uo pipefail
caller=$PWD
cd "$(dirname "$0")/../.."

build=${UNIT_BUILD:-build/unit_store_fill}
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
    echo "Store fill bench: no core_clk period in $design, no verdict"
    exit 2
  fi
fi
if ! [[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
  echo "Store fill bench: core period '$period' is not a number of ns, no verdict"
  exit 2
fi
if ! files=$(design_field files); then
  echo "Store fill bench: no RTL list in $design, no verdict"
  exit 2
fi
mapfile -t rtl <<< "$files"
mapfile -t models < <(grep -v '^\s*\(#\|$\)' tb/models.f)

# The store's assertion on a write into a full region, which the bench
# triggers on purpose in its overflow windows
full_write=$(grep -n 'assert property.*!(write & region_full)' rtl/ibuf_store.sv | cut -d: -f1)
if [ "$(echo "$full_write" | grep -c .)" -ne 1 ]; then
  echo "Store fill bench: no single assertion on writes into a full region in rtl/ibuf_store.sv, no verdict"
  exit 2
fi

# Build
# Exit 2 whenever no verdict is printed, so that a fault twin never takes a
# broken build or a crash for a caught fault
if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-assign unique --x-initial unique -j 4 --top-module store_fill_tb \
    --Mdir "$build/obj" -o store_fill_tb "${models[@]}" "${rtl[@]}" tb/unit/store_fill_tb.sv > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "Store fill bench: build failed, no verdict"
  exit 2
fi

# Run
# A failed assertion counts as an error and the run goes on to its verdict
log="$build/run_${period}ns.log"
status=0
timeout 120 "$build/obj/store_fill_tb" +verilator+seed+1 +verilator+rand+reset+2 +verilator+error+limit+1000000 \
  "+period_ns=$period" > "$log" 2>&1 || status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

# Excused assertions
# Verilator's $assertoff ignores its scope, so the bench leaves every
# assertion on. A failure of the full-region assertion is excused only at its
# own line and inside a window that the bench printed, and it must fire once
# for every row that the bench dropped. Verilator prints the file without its
# folder and the time in whole ns, hence the 1 ns margin on each window.
failures="$build/assertions_${period}ns.log"
awk -v site="ibuf_store.sv:$full_write:" '
  BEGIN { windows = 0 }
  FNR == NR {
    if ($1 == "FIGURE" && $2 == "overflow_window_ps") { from[windows] = $3; to[windows] = $4; windows++ }
    next
  }
  /Assertion failed/ {
    time = substr($1, 2, length($1) - 2) + 0
    kind = "counted"
    for (window = 0; window < windows; window++) {
      if ($3 == site && time >= from[window] - 1000 && time <= to[window] + 1000) kind = "excused"
    }
    print kind, $0
  }' "$log" "$log" > "$failures"
assertions=$(grep -c '^counted' "$failures" || true)
excused=$(grep -c '^excused' "$failures" || true)
dropped=$(sed -n 's/^FIGURE rows_dropped \([0-9]*\) .*/\1/p' "$log")

grep -E '^ERROR' "$log" | head -40 || true
sed -n 's/^counted //p' "$failures" | head -10
grep -E '^(FIGURE|NOTE)' "$log" || true
echo "Store fill bench at a core period of $period ns: $assertions assertion failures, $excused excused" \
  "writes into a full region, $(printf '%.1f' "$seconds") s with the build, log $log"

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
elif [ "$excused" != "$dropped" ]; then
  echo "the full-region assertion fired $excused times for ${dropped:-no} dropped rows"
  echo "BENCH FAIL"
  exit 1
elif [ $status -ne 0 ]; then
  echo "no verdict (BENCH PASS, but exit $status)"
  exit 2
fi
echo "BENCH PASS"
exit 0
