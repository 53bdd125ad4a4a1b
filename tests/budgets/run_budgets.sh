#!/usr/bin/env bash
# ============================================================================
# run_budgets.sh : slice port budgets timed at both levels
# ============================================================================
# Usage: run_budgets.sh slice|both OUT
# Exits 0 when every group keeps its margin, 1 when one does not and 2 when
# the check could not be made.
set -uo pipefail

levels=${1:?slice or both}
out=${2:?output folder}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
jobs=${BUDGET_JOBS:-4}
set_file=${BUDGET_SET:-signoff/mdc_slice.budgets.toml}
model_dir=build/mdc_slice/results/asap7/mdc_slice/base

case $levels in
  slice) sessions="slice" ;;
  both) sessions="slice top" ;;
  *) echo "run_budgets: levels '$levels' is neither slice nor both" >&2; exit 2 ;;
esac

rm -rf "$out"
mkdir -p "$out"

# ---------------------------------------------------------------- sessions
# Each level, mode and corner is a session of its own, on the layout and
# extraction that sign-off read. BUDGET_TOP_NETLIST, BUDGET_TOP_SPEF and
# their slice twins name other files, the flow's own for instance.
run_session() {
  local level=$1 mode=$2 corner=$3
  local signoff_dir=build/signoff/mdc_$level
  local sdc=flow/mdc_$level/constraints/mdc_$level.sdc
  if [ "$mode" = shift ]; then
    sdc=flow/mdc_$level/constraints/mdc_${level}_shift.sdc
  fi
  local netlist_name=BUDGET_${level^^}_NETLIST spef_name=BUDGET_${level^^}_SPEF
  local netlist=${!netlist_name:-$signoff_dir/layout/final.v}
  local spef=${!spef_name:-$signoff_dir/parasitics/$corner.spef}
  local model=$model_dir/mdc_slice_$([ "$corner" = SS ] && echo slow || echo fast).lib
  BUDGET_ROOT=$root BUDGET_LEVEL=$level BUDGET_MODE=$mode BUDGET_CORNER=$corner \
  BUDGET_OUT=$out/${level}_${mode}_$corner BUDGET_SET=$set_file BUDGET_SDC=$sdc \
  BUDGET_NETLIST=$netlist BUDGET_SPEF=$spef \
  BUDGET_SLICE_LIB=$model \
    sta -no_init -no_splash -threads 1 -exit tests/budgets/side.tcl \
    > "$out/${level}_${mode}_$corner.log" 2>&1
  echo "$level $mode $corner exit $?" >> "$out/sessions.txt"
}

running=0
for level in $sessions; do
  for mode in func shift; do
    for corner in SS FF; do
      run_session "$level" "$mode" "$corner" &
      running=$((running + 1))
      if [ "$running" -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
      fi
    done
  done
done
wait

# A session that stopped on a Tcl error exits 1 without a result line.
failed=0
while read -r level mode corner _ code; do
  if [ "$code" != 0 ] || ! grep -q '^result DONE$' "$out/${level}_${mode}_$corner/summary.txt" 2>/dev/null; then
    echo "run_budgets: $level $mode $corner stopped with exit $code, see $out/${level}_${mode}_$corner.log" >&2
    failed=1
  fi
done < "$out/sessions.txt"
if [ "$failed" -ne 0 ]; then
  echo "result ERROR" > "$out/budgets.txt"
  exit 2
fi

# ---------------------------------------------------------------- judgement
# With BUDGET_FLAT, flat timing's worst path through each group is set
# beside the sum of both sides.
python3 tests/budgets/judge.py "$out" "$set_file" --levels "$levels" ${BUDGET_FLAT:+--flat "$BUDGET_FLAT"}
code=$?
echo "run_budgets: $levels exit $code, table in $out/budgets.txt"
exit "$code"
