#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_fill_status.sh
# Build and run the fill status unit testbench
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${UNIT_BUILD:-build/unit_fill}
mkdir -p "$build"
start=$(date +%s.%N)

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

# Run
status=0
timeout 120 "$build/obj/fill_status_tb" +verilator+seed+1 +verilator+rand+reset+2 +seed=1 \
  > "$build/run.log" 2>&1 || status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

grep -E '^TEST .* FAIL' "$build/run.log" || true
grep -E '^ERROR' "$build/run.log" | head -40 || true
grep -E '^FIGURE' "$build/run.log" || true
passed=$(grep -cE '^TEST .* PASS$' "$build/run.log" || true)
echo "fill status bench: $passed tests passed, $(printf '%.1f' "$seconds") s with the build, log $build/run.log"

# Verdict
verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$build/run.log" | tail -1 || true)
echo "${verdict:-no verdict (exit $status)}"
if [ "$verdict" = "BENCH PASS" ] && [ $status -eq 0 ]; then
  exit 0
elif [ "$verdict" = "BENCH FAIL" ]; then
  exit 1
fi
exit 2
