#!/usr/bin/env bash
# ============================================================================
# signoff.sh : both levels from a clean checkout to sign-off
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/signoff_run
# A run that goes on in its build keeps the steps of the part before.
rm -rf "$out.before"
if [ -d "$out" ]; then
  mv "$out" "$out.before"
fi
mkdir -p "$out"
jobs=${SIGNOFF_JOBS:-8}
started=$(date +%s)

step() {
  local name=$1
  shift
  local begun=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    echo pass > "$out/$name.status"
  else
    echo fail > "$out/$name.status"
  fi
  echo "$name $(cat "$out/$name.status") $(( $(date +%s) - begun )) s" >> "$out/progress.txt"
}

# ---------------------------------------------------------------- layout
# The top reads the routed slice's views and GDS, so the slice goes first.
# The slice's sign-off runs beside the top's layout, and the top's sign-off
# waits for it, since its levels check reads the slice's whole run.
step slice_layout make slice-final
step top_layout make mdc_top-final mdc_top-eco &
top_layout=$!
step signoff_slice signoff run signoff/mdc_slice.toml -j 4 --out build/signoff/mdc_slice
wait $top_layout

# ---------------------------------------------------------------- sign-off command
# A miss that stands in signoff/pending ends the run in SIGNOFF OPEN, which
# exits 0. The runs compare their figures with runs/signoff.csv and write
# nothing outside build/, so the checkout stays as it was cloned; `make
# record` renews that file from this build afterwards. The own checks run beside it, the long scan shift first.
step scan_shift make scan-shift &
scan_shift=$!
step sensor_views make mdc_top-views-built
step signoff_top signoff run signoff/mdc_top.toml -j "$jobs" --out build/signoff/mdc_top &
signoff_top=$!

# ---------------------------------------------------------------- own checks
# The layout targets read the sign-off run's supply voltages, and flat
# timing its extraction of the top, so both wait for it: a sign-off run
# empties its folder as it starts.
step four_state make four-state
wait $signoff_top
step flat_timing make -k flat-timing
step budget_check make budget-check
step budget_check_fault make budget-check-fault
step flat_timing_fault make flat-timing-fault
step targets make -k targets
step target_faults make -k targets-faults
wait $scan_shift

# ---------------------------------------------------------------- summary
passed=0
failed=0
for status_file in "$out"/*.status; do
  name=$(basename "$status_file" .status)
  status=$(cat "$status_file")
  if [ "$status" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  printf '%-20s %s\n' "$name" "$status"
done
for level in mdc_slice mdc_top; do
  echo "$level: $(tail -n 1 "build/signoff/$level/report.txt" 2>/dev/null || grep -h 'SIGNOFF' "$out/signoff_${level#mdc_}.log" | tail -n 1)"
done
echo "signoff: $(( $(date +%s) - started )) s, $passed passed, $failed failed"
[ "$failed" -eq 0 ]
