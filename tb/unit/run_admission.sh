#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_admission.sh
# Build and run the admission threshold bench
# -----------------------------------------------------------------------------

# Usage: run_admission.sh [PERIOD ...], each a core period in ns or "design"
# (the default) for core_clk's period in design.json. The partition is built
# once for each FIFO depth and run at every period, a log a run. Exit 0 when
# every run passes, 1 when any fails (an RTL assertion counts as a failure)
# and 2 when any run has no verdict.
set -uo pipefail
caller=$PWD
cd "$(dirname "$0")/../.."

build=${UNIT_BUILD:-build/unit_admission}
depths=(6 10)
mkdir -p "$build"
start=$(date +%s.%N)

# Design files of this tree, or of the folder the script was started from
# when this tree is a patched copy that holds rtl/, tb/ and design.json alone
design=design.json
[ -f "$design" ] || design=$caller/design.json
partition=designs/ibuf_port.json
[ -f "$partition" ] || partition=$caller/designs/ibuf_port.json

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
      echo "admission bench: no core_clk period in $design, no verdict"
      exit 2
    fi
  fi
  if ! [[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    echo "admission bench: core period '$period' is not a number of ns, no verdict"
    exit 2
  fi
  case " ${periods[*]-} " in
    *" $period "*) ;;
    *) periods+=("$period") ;;
  esac
done

if ! files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$partition"); then
  echo "admission bench: no RTL list in $partition, no verdict"
  exit 2
fi
mapfile -t rtl <<< "$files"
mapfile -t models < <(grep -v '^\s*\(#\|$\)' tb/models.f)

# Builds, one a FIFO depth
# Exit 2 whenever no verdict is printed, so that a fault twin never takes a
# broken build or a crash for a caught fault
for depth in "${depths[@]}"; do
  if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      --x-assign unique --x-initial unique -j 4 --top-module admission_tb "-GFIFO_DEPTH=$depth" \
      --Mdir "$build/depth$depth" -o admission_tb "${models[@]}" "${rtl[@]}" tb/unit/admission_tb.sv \
      > "$build/build_depth$depth.log" 2>&1; then
    tail -30 "$build/build_depth$depth.log"
    echo "admission bench: build at FIFO depth $depth failed, no verdict"
    exit 2
  fi
done

# Runs
# A failed assertion counts as an error and the run goes on to its verdict
passes=0
fails=0
silent=0
for depth in "${depths[@]}"; do
  for period in "${periods[@]}"; do
    log="$build/run_depth${depth}_${period}ns.log"
    run_start=$(date +%s.%N)
    status=0
    timeout 120 "$build/depth$depth/admission_tb" +verilator+seed+1 +verilator+rand+reset+2 \
      +verilator+error+limit+1000000 "+period_ns=$period" > "$log" 2>&1 || status=$?
    seconds=$(echo "$(date +%s.%N) - $run_start" | bc)

    echo "admission bench at FIFO depth $depth and a core period of $period ns"
    grep -E '^ERROR' "$log" | head -40 | sed 's/^/  /' || true
    grep -E 'Assertion failed' "$log" | head -10 | sed 's/^/  /' || true
    grep -E '^FIGURE (class|fifo|core|rx)' "$log" | sed 's/^/  /' || true
    grep -E '^TRIAL FAIL' "$log" | head -20 | sed 's/^/  /' || true
    failing=$(sed -n 's/^TRIAL FAIL \([a-z]*\) .* offset \([0-9]*\):.*/\1 \2/p' "$log" | sort -k1,1 -k2,2n | uniq -c |
      awk '{ printf "%s%s offset %s (%d)", (NR > 1 ? ", " : ""), $2, $3, $1 }')
    [ -n "$failing" ] && echo "  failing trials by class and offset: $failing"
    assertions=$(grep -c 'Assertion failed' "$log" || true)
    echo "  $assertions assertion failures, $(printf '%.1f' "$seconds") s, log $log"

    # A run at another period or depth than the one asked for has no verdict
    verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1 || true)
    ran=$(sed -n 's/^FIGURE core_period_ps //p' "$log")
    ran_depth=$(sed -n 's/^FIGURE fifo_depth //p' "$log")
    if [ -n "$verdict" ] && ! awk -v ran="$ran" -v asked="$period" \
         'BEGIN { exit !(ran != "" && ran - asked * 1000 < 0.5 && asked * 1000 - ran < 0.5) }'; then
      verdict=""
      status="ran at ${ran:-no} ps, not $period ns"
    elif [ -n "$verdict" ] && [ "$ran_depth" != "$depth" ]; then
      verdict=""
      status="ran at FIFO depth ${ran_depth:-none}, not $depth"
    fi
    if [ "$verdict" = "BENCH FAIL" ] || { [ -n "$verdict" ] && [ "$assertions" -gt 0 ]; }; then
      echo "  BENCH FAIL"
      fails=$((fails + 1))
    elif [ "$verdict" = "BENCH PASS" ] && [ "$status" = 0 ]; then
      echo "  BENCH PASS"
      passes=$((passes + 1))
    else
      echo "  no verdict (exit $status)"
      silent=$((silent + 1))
    fi
  done
done
seconds=$(echo "$(date +%s.%N) - $start" | bc)
echo "admission bench: $((passes + fails + silent)) runs (FIFO depths ${depths[*]}, ${periods[*]} ns)," \
  "$passes passed, $fails failed, $silent with no verdict, $(printf '%.1f' "$seconds") s with the builds"

# Verdict over the runs
if [ $silent -gt 0 ]; then
  echo "no verdict"
  exit 2
elif [ $fails -gt 0 ]; then
  echo "BENCH FAIL"
  exit 1
fi
echo "BENCH PASS"
exit 0
