#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# check.sh
# Checks run on every landing
# -----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
mkdir -p build/check
passed=0
failed=0
failures=()

# Runs one check, keeps its log and counts its verdict
step() {
  local name=$1
  shift
  local log=build/check/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS  %-22s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf 'FAIL  %-22s %5d s  (%s)\n' "$name" $((SECONDS - start)) "$log"
    tail -15 "$log" | sed 's/^/      /'
  fi
}

# Runs one check in the background beside the checks that follow; its
# verdict is counted by collect. A check whose verdict never came fails.
background=()
step_background() {
  local name=$1
  shift
  rm -f "build/check/$name.verdict"
  step "$name" "$@" > "build/check/$name.verdict" &
  background+=("$name")
}
collect() {
  wait
  local name
  for name in "${background[@]}"; do
    if grep -q '^PASS' "build/check/$name.verdict" 2>/dev/null; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$name")
      grep -q . "build/check/$name.verdict" 2>/dev/null || echo "FAIL  $name: no verdict"
    fi
    cat "build/check/$name.verdict" 2>/dev/null || true
  done
}

# Sign-off of the sources: lock, design, bench, mutants and coverage at each level
step signoff_port signoff run signoff/ibuf_port.toml --only lock,design,bench,mutants,coverage --out build/check/so_port
step signoff_top  signoff run signoff/ibuf.toml --only lock,design,bench,mutants,coverage --out build/check/so_top

# The fill rule's band narrowed to 2 rows, caught by the fill sweep. It
# builds and runs a bench of its own beside the checks that follow.
step_background band_fault make band-fault

# The fill status's unit bench, exact on the band, and the planted faults
# that it must fail
step fill_bench     make fill-status-bench
step fill_fault     make fill-status-fault

# The closing beat of a frame cut by an rx reset on a stored port with a
# word pending, on the whole design, and its planted fault
step close_bench    make close-bench
step close_fault    make close-fault

# The read buffer in lockstep with release 2.1's, and its planted fault
step read_buffer_bench  make read-buffer-bench
step read_buffer_fault  make read-buffer-fault

# Admission at exactly the threshold on the partition alone, and release
# 3.0's count of beats in flight, which it must fail
step admission_bench    make admission-bench
step admission_fault    make admission-fault

# APB responses around reset falls on the whole design, and release 3.0's
# pclk reset synchronizers, which it must fail
step apb_reset_bench    make apb-reset-bench
step apb_reset_fault    make apb-reset-fault

# MAC data and sideband at the partition pins of the whole design, and port
# 3's bytes wired past their gate, which it must fail
step isolation_bench    make isolation-bench
step isolation_fault    make isolation-fault

# Reset synchronizers and the configuration path through resets, the store
# controller's requests and grants, and the planted faults that they must fail
step resets_bench       make resets-bench
step resets_fault       make resets-fault
step store_grant_bench  make store-grant-bench
step store_grant_fault  make store-grant-fault
step store_fill_bench   make store-fill-bench
step store_fill_fault   make store-fill-fault

# Partition through placement, held to its gates and targets
step place_port     make place-port
step gates_port     env LEVEL=ibuf_port DEF=build/ibuf_port/6_place.def SDC=constraints/ibuf_port.sdc \
                      scripts/check_flow_gates.sh
step gates_fault    bash -c '! env LEVEL=ibuf_port DEF=build/ibuf_port/6_place.def SDC=tests/cases/gates_unmatched.sdc \
                      GATE_LOG=build/check_gates/fault.log scripts/check_flow_gates.sh'
step layout_port    env LEVEL=ibuf_port DEF=build/ibuf_port/6_place.def \
                      openroad -no_init -no_splash -exit scripts/check_layout.tcl
step layout_fault   scripts/check_layout_fault.sh build/ibuf_port/6_place.def
step spares_port    make check-spares-port SPARES_PORT_DEF=build/ibuf_port/6_place.def
step spares_fault   make check-spares-fault SPARES_LEVEL=ibuf_port SPARES_PORT_DEF=build/ibuf_port/6_place.def

# The placed partition's netlist against its RTL
step equiv_port     make equiv-port
step equiv_fault    make equiv-port-fault

# Early sign-off of every level: the placed partition, the top's netlist
step early_port     make early-port
step synth_top      make synth-top
step early_top      make early-top

# The synthesized top against its RTL, and a gate of it changed
step equiv_top      make equiv-synth-top
step equiv_top_fault make equiv-synth-top-fault

# Checks run in the background
collect

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
