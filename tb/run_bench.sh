#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_bench.sh
# Build the testbench in Verilator and run its tests
# -----------------------------------------------------------------------------
set -euo pipefail
caller=$PWD
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
logs=${BENCH_RUN:-$build}
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload latency resets_core resets_rx resets_apb short_frames two_stored admission apb idle cases counters)
fi
mkdir -p "$build" "$logs"

# Core period of design.json unless BENCH_PERIOD_NS names another. A patched
# copy under build/ holds rtl/ and tb/ alone, so it reads the design file of
# the folder it was started from.
design=design.json
[ -f "$design" ] || design=$caller/design.json
period=${BENCH_PERIOD_NS:-}
if [ -z "$period" ]; then
  period=$(python3 -c '
import json, sys
clocks = [c for c in json.load(open(sys.argv[1])).get("clocks", []) if c.get("port") == "core_clk"]
if len(clocks) != 1 or not isinstance(clocks[0].get("period_ns"), (int, float)):
    sys.exit(f"run_bench: {sys.argv[1]} has {len(clocks)} core_clk entries with a period_ns, not 1")
print(clocks[0]["period_ns"])' "$design") || exit 2
  echo "core period $period ns, from $design"
fi

# Package first, then the rest of the RTL
rtl=(rtl/ibuf_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/ibuf_pkg.sv ] || rtl+=("$file")
done

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --x-assign unique --x-initial unique -j 4 -Itb --top-module ibuf_tb \
  --Mdir "$build/obj" -o ibuf_tb \
  -f tb/models.f "${rtl[@]}" -f tb/bench.f > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

# The run cases replays the list, so every ordering model case must be on it
status=0
listed=$(grep -v '^#' tests/cases/store.list | sort)
on_file=$(ls tests/cases/store_*.txt 2>/dev/null | xargs -r -n1 basename | sed 's/\.txt$//' | sort)
if [ "$listed" != "$on_file" ]; then
  echo "tests/cases/store.list differs from tests/cases/store_*.txt:"
  diff <(echo "$listed") <(echo "$on_file") | sed 's/^/    /' || true
  status=1
fi

for test in "${tests[@]}"; do
  start=$(date +%s.%N)
  "$build/obj/ibuf_tb" +verilator+seed+1 "+test=$test" "+period_ns=$period" > "$logs/$test.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$logs/$test.log" | tail -1 || true)
  # A run at any other period than the one asked for has no verdict
  ran=$(sed -n 's/^test .*, core period \([0-9.]*\) ns$/\1/p' "$logs/$test.log")
  if [ "$verdict" = "BENCH PASS" ] && ! awk -v ran="$ran" -v asked="$period" \
       'BEGIN { exit !(ran != "" && ran - asked < 0.0005 && asked - ran < 0.0005) }'; then
    verdict="no verdict, ran at ${ran:-no} ns, not $period ns"
  fi
  printf '%-15s %6.2f s  %s\n' "$test" "$seconds" "${verdict:-no verdict}"
  grep '^FIGURE' "$logs/$test.log" | sed 's/^/    /' || true
  [ "$verdict" = "BENCH PASS" ] || status=1
done
exit $status
