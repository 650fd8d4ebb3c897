#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_read_buffer.sh
# Build and run the read buffer lockstep bench
# -----------------------------------------------------------------------------

# Usage: run_read_buffer.sh [SEED ...], 1 to 5 by default. One build, then
# one run and log a seed. Exit 0 when every run passes, 1 when any run fails
# (an RTL assertion counts as a failure) and 2 without a verdict.
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${UNIT_BUILD:-build/unit_read_buffer}
mkdir -p "$build"
start=$(date +%s.%N)

seeds=()
for seed in "${@:-1 2 3 4 5}"; do
  for value in $seed; do
    if ! [[ $value =~ ^[0-9]+$ ]]; then
      echo "read buffer bench: seed '$value' is not a whole number, no verdict"
      exit 2
    fi
    seeds+=("$value")
  done
done

# Build
# Exit 2 whenever no verdict is printed, so that a fault twin never takes a
# broken build or a crash for a caught fault
sources=(rtl/ibuf_pkg.sv tb/models/ICGx2_ASAP7_75t_L.sv rtl/ibuf_clock_gate.sv rtl/ibuf_read_buffer.sv
         tb/unit/ibuf_read_buffer_reference.sv tb/unit/read_buffer_tb.sv)
if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-assign unique --x-initial unique -j 2 --top-module read_buffer_tb \
    --Mdir "$build/obj" -o read_buffer_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "read buffer bench: build failed, no verdict"
  exit 2
fi

# Runs, one a seed
# A failed assertion counts as an error and the run goes on to its verdict
passes=0
fails=0
silent=0
for seed in "${seeds[@]}"; do
  log="$build/run_seed$seed.log"
  run_start=$(date +%s.%N)
  status=0
  timeout 120 "$build/obj/read_buffer_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 \
    +verilator+error+limit+1000000 "+seed=$seed" > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)

  echo "read buffer bench, seed $seed"
  grep -E '^TEST .* FAIL' "$log" | sed 's/^/  /' || true
  grep -E '^ERROR' "$log" | head -20 | sed 's/^/  /' || true
  grep -E 'Assertion failed' "$log" | head -10 | sed 's/^/  /' || true
  grep -E '^FIGURE (cycles|pops|bypass_grants|directed_step|random_step)' "$log" | sed 's/^/  /' || true
  assertions=$(grep -c 'Assertion failed' "$log" || true)
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1 || true)
  # A run of any other seed than the one asked for has no verdict
  ran=$(sed -n 's/^FIGURE seed //p' "$log")
  if [ -n "$verdict" ] && [ "$ran" != "$seed" ]; then
    verdict=""
    status="ran seed ${ran:-none}, not $seed"
  fi
  echo "  $assertions assertion failures, $(printf '%.1f' "$seconds") s, log $log"
  if [ -z "$verdict" ]; then
    echo "  seed $seed: no verdict (exit $status)"
    silent=$((silent + 1))
  elif [ "$verdict" = "BENCH FAIL" ] || [ "$assertions" -gt 0 ]; then
    echo "  seed $seed: BENCH FAIL"
    fails=$((fails + 1))
  elif [ "$status" != 0 ]; then
    echo "  seed $seed: no verdict (BENCH PASS, but exit $status)"
    silent=$((silent + 1))
  else
    echo "  seed $seed: BENCH PASS"
    passes=$((passes + 1))
  fi
done
seconds=$(echo "$(date +%s.%N) - $start" | bc)
echo "read buffer bench: ${#seeds[@]} runs (seeds ${seeds[*]}), $passes passed, $fails failed," \
  "$silent with no verdict, $(printf '%.1f' "$seconds") s with the build"

# Verdict over the runs
# A difference at any seed is a failure, and a run with no verdict leaves
# the whole bench without one
if [ $silent -gt 0 ]; then
  echo "no verdict"
  exit 2
elif [ $fails -gt 0 ]; then
  echo "BENCH FAIL"
  exit 1
fi
echo "BENCH PASS"
exit 0
