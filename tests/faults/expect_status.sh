#!/usr/bin/env bash
# ============================================================================
# expect_status.sh : run a check that must fail with one miss
# ============================================================================
# Run as: tests/faults/expect_status.sh STATUS LOG PATTERN COMMAND...
set -uo pipefail

expected=$1
log=$2
pattern=$3
shift 3

"$@" > "$log" 2>&1
status=$?
grep -E "^(MISS|note|check_)" "$log"

if [ "$status" -ne "$expected" ]; then
  echo "expected exit status $expected, got $status (log $log)"
  exit 1
fi
if ! grep -Eq "$pattern" "$log"; then
  echo "exit status $status, but nothing matches: $pattern"
  exit 1
fi
echo "fault seen: exit status $status, $(grep -Ec "^MISS  [^ ]" "$log") misses"
