#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# check_spares_fault.sh
# The spare check must fail a level missing a cluster
# -----------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

# Usage: scripts/check_spares_fault.sh ibuf_port|ibuf DEF
level=$1
def=$2
work=build/check_spares
bad=$work/${level}_bad.def
mkdir -p $work
rm -f "$bad"

LEVEL=$level DEF=$def BAD_DEF=$bad openroad -no_init -no_splash -exit tests/cases/spares_faults.tcl \
  > $work/${level}_fault_make.log 2>&1
[ -s "$bad" ] || { echo "spare check twin: no faulty layout written (log $work/${level}_fault_make.log)"; exit 2; }
grep '^planted' $work/${level}_fault_make.log

status=0
LEVEL=$level DEF=$bad openroad -no_init -no_splash -exit scripts/check_spares.tcl \
  > $work/${level}_fault.log 2>&1 || status=$?
grep -E '^(PASS|FAIL)  ' $work/${level}_fault.log | sed 's/^/  /'
if [ $status -ne 1 ]; then
  echo "spare check twin: the check ended with exit $status on the faulty layout, not 1"
  exit 1
fi
for check in clusters distance flop_clock; do
  if ! grep -q "^FAIL  $check " $work/${level}_fault.log; then
    echo "spare check twin: $check did not fail on the faulty layout"
    exit 1
  fi
done
echo "spare check fails the faulty layout on clusters, distance and flop_clock"
