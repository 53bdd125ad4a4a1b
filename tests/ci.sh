#!/usr/bin/env bash
# ============================================================================
# ci.sh : integration checks run on every landing
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"
jobs=${CI_SIGNOFF_JOBS:-5}
started=$(date +%s)

# ---------------------------------------------------------------- steps
# Each step writes its own log and a status file; a step that cannot run
# fails like any other.
step() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    echo pass > "$out/$name.status"
  else
    echo fail > "$out/$name.status"
  fi
}

# Coverage must meet its own bar. A run with --only exits 0 and a pending
# row turns a miss into OPEN, so the status of the check is read from the report.
coverage_passed() {
  python3 - "$1" <<'EOF'
import json
import sys

check = json.load(open(sys.argv[1]))["checks"].get("coverage")
if check is None:
    sys.exit("coverage: no result in " + sys.argv[1])
for item in check["items"]:
    print("coverage", item["name"], item["status"], item["text"])
if check["status"] != "pass":
    sys.exit("coverage: " + check["status"])
EOF
}

function_slice() {
  signoff run signoff/mdc_slice.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out "$out/function_slice" &&
    coverage_passed "$out/function_slice/report.json"
}

function_top() {
  signoff run signoff/mdc_top.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out "$out/function_top" &&
    coverage_passed "$out/function_top/report.json"
}

slice_placement() {
  make slice-global-place
}

slice_floorplan_targets() {
  openroad -python -no_init tests/check_floorplan.py mdc_slice build/mdc_slice/placed.odb flow/mdc_slice/config.mk
}

# The target check must fail on a damaged copy of the placed slice.
slice_floorplan_fault() {
  local damaged=$out/damaged_slice.odb
  openroad -python -no_init tests/faults/damage_floorplan.py build/mdc_slice/placed.odb "$damaged" || return 1
  sed 's/^\(export MAX_ROUTING_LAYER *= *\).*/\1M7/' flow/mdc_slice/config.mk > "$out/damaged_config.mk"
  openroad -python -no_init tests/check_floorplan.py mdc_slice "$damaged" "$out/damaged_config.mk" > "$out/damaged.txt" 2>&1
  local status=$?
  cat "$out/damaged.txt"
  [ "$status" -eq 1 ] || return 1
  for expected in "routes up to M7" "is MX" "on the north edge" "flip-flops on chains"; do
    grep -q "MISS .*$expected" "$out/damaged.txt" || { echo "not reported: $expected"; return 1; }
  done
}

slice_early() {
  signoff run signoff/mdc_slice.toml --early build/mdc_slice/placed.odb -j "$jobs" --out "$out/early_slice"
}

top_synthesis() {
  make mdc_top-synth MDC_SLICE_ODB="$PWD/build/mdc_slice/placed.odb"
}

top_early() {
  signoff run signoff/mdc_top.toml --early build/mdc_top/results/asap7/mdc_top/base/1_2_yosys.v -D slice=build/mdc_top/slice_abstract -j "$jobs" --out "$out/early_top"
}

# The four-state run on the RTL, and its fault case, which must miss.
four_state() {
  make four-state-rtl four-state-fault CHECKS_OUT="$out/checks"
}

# The RTL's proofs, each with its fault case.
formal() {
  make formal CHECKS_OUT="$out/checks"
}

# ---------------------------------------------------------------- run
step four_state four_state &
step formal formal &
step function_slice function_slice &
step function_top function_top &
# The top reads the slice abstract, which is written from the slice placement.
(
  step slice_placement slice_placement
  if [ "$(cat "$out/slice_placement.status")" = pass ]; then
    step slice_floorplan_targets slice_floorplan_targets &
    step slice_floorplan_fault slice_floorplan_fault &
    step slice_early slice_early &
    (
      step top_synthesis top_synthesis
      if [ "$(cat "$out/top_synthesis.status")" = pass ]; then
        step top_early top_early
      fi
    ) &
    wait
  fi
) &
wait

# ---------------------------------------------------------------- summary
passed=0
failed=0
for name in function_slice function_top four_state formal slice_placement slice_floorplan_targets slice_floorplan_fault slice_early top_synthesis top_early; do
  status=$(cat "$out/$name.status" 2>/dev/null || echo "not run")
  if [ "$status" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "---- $name: $status, last lines of $out/$name.log"
    tail -n 25 "$out/$name.log" 2>/dev/null
  fi
  printf '%-26s %s\n' "$name" "$status"
done
echo "ci: $(( $(date +%s) - started )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
