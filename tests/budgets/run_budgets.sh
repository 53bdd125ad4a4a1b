#!/usr/bin/env bash
# ============================================================================
# run_budgets.sh : slice port budgets against the measured top side
# ============================================================================
# Usage: run_budgets.sh CORNER OUT
# Exits 0 when every group meets, 1 when one misses and 2 when the check
# could not be made.
set -uo pipefail

corner=${1:?corner SS or FF}
out=${2:?output folder}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
threads=${BUDGET_THREADS:-2}

# ---------------------------------------------------------------- inputs
source tests/flat_timing/inputs.sh
budgets=${BUDGET_FILE:-build/handoff/mdc_slice/mdc_slice_budgets.txt}
sdc=${BUDGET_SDC:-flow/mdc_slice/constraints/mdc_slice.sdc}

# ---------------------------------------------------------------- session
folder=$out/$corner
rm -rf "$folder"
mkdir -p "$folder"

BUDGET_ROOT=$root BUDGET_CORNER=$corner BUDGET_OUT=$folder BUDGET_SDC=$sdc BUDGET_FILE=$budgets \
BUDGET_NETLIST=$slice_netlist BUDGET_SPEF=$slice_spef \
BUDGET_PARASITICS="slice extracted by ${slice_source:-none}" \
  sta -no_init -no_splash -threads "$threads" -exit tests/budgets/slice_budgets.tcl \
  > "$folder/sta.log" 2>&1
code=$?

# A session that stopped on a Tcl error exits 1 without a result line.
result=$(sed -n 's/^result //p' "$folder/summary.txt" 2>/dev/null | tail -n 1)
case "$code:$result" in
  0:PASS|1:FAIL|2:ERROR) ;;
  *) echo "run_budgets: stopped with exit $code and result '${result:-none}', see $folder/sta.log" >&2
     code=2 ;;
esac
echo "run_budgets: $corner ${result:-ERROR} (exit $code)"
exit "$code"
