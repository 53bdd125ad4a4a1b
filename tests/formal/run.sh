#!/usr/bin/env bash
# ============================================================================
# run.sh : proofs of tests/formal, each with its fault case
# ============================================================================
# Usage: tests/formal/run.sh OUT_DIR
# east_in_index.sby must prove PASS on the RTL, and must FAIL on a copy of
# mdc_east_in.sv whose next-head select forgets the pop (fault case). Any
# other status, a crash or a time-out fails the run.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:?usage: run.sh OUT_DIR}")
rm -rf "$out" && mkdir -p "$out"

prove() {   # name rtl_dir expected
  local name=$1 rtl=$2 expected=$3 work="$out/$1"
  mkdir -p "$work"
  sed "s|^\.\./\.\./rtl/|$rtl/|; s|^east_in_index.sv|$root/tests/formal/east_in_index.sv|" \
    "$root/tests/formal/east_in_index.sby" > "$work/east_in_index.sby"
  local status
  status=$(cd "$work" && timeout 900 sby -f east_in_index.sby > sby.log 2>&1; \
           sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' sby.log | tail -1)
  echo "formal: $name: ${status:-NO STATUS} (expected $expected)"
  [[ "$status" == "$expected" ]]
}

prove east_in_index "$root/rtl" PASS

# Fault case: the next head ignores a pop.
fault="$out/fault_rtl"
mkdir -p "$fault"
cp "$root/rtl/mdc_pkg.sv" "$root/rtl/mdc_clock_gate.sv" "$fault/"
sed 's/head_next = header_queue\[1\];/head_next = header_queue[0];/' "$root/rtl/mdc_east_in.sv" > "$fault/mdc_east_in.sv"
if cmp -s "$root/rtl/mdc_east_in.sv" "$fault/mdc_east_in.sv"; then
  echo "formal: the fault case changed nothing in mdc_east_in.sv" >&2
  exit 1
fi
prove east_in_index_fault "$fault" FAIL
echo "formal: PASS"
