#!/usr/bin/env bash
# ============================================================================
# signoff.sh : both levels from a clean checkout to sign-off
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/signoff_run
rm -rf "$out"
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
step slice_layout make slice-final
step top_layout make mdc_top-final

# ---------------------------------------------------------------- sign-off command
# Both levels in every mode. A miss that stands in signoff/pending ends the
# run in SIGNOFF OPEN, which exits 0.
step signoff_slice signoff run signoff/mdc_slice.toml -j "$jobs" --out build/signoff/mdc_slice
step signoff_top signoff run signoff/mdc_top.toml -j "$jobs" --out build/signoff/mdc_top

# ---------------------------------------------------------------- own checks
step scan_shift make scan-shift
step four_state make four-state
step targets make -k targets
step target_faults make -k targets-faults
step flat_timing make flat-timing
step flat_timing_fault make flat-timing-fault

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
