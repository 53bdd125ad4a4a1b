#!/usr/bin/env bash
# ============================================================================
# run_flat.sh : flat timing of both modes at one corner
# ============================================================================
# Usage: run_flat.sh CORNER OUT [MODE ...]
# Exits 0 when every mode passes, 1 when a slack is negative and 2 when a
# mode could not be timed.
set -uo pipefail

corner=${1:?corner SS or FF}
out=${2:?output folder}
shift 2
modes=("$@")
[ ${#modes[@]} -gt 0 ] || modes=(func shift)

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
threads=${FLAT_THREADS:-2}

# ---------------------------------------------------------------- inputs
source tests/flat_timing/inputs.sh

# ---------------------------------------------------------------- modes
declare -A sdc=(
  [func]=${FLAT_SDC_FUNC:-flow/mdc_top/constraints/mdc_top.sdc}
  [shift]=${FLAT_SDC_SHIFT:-flow/mdc_top/constraints/mdc_top_shift.sdc}
)

mkdir -p "$out/$corner"
status=0
for mode in "${modes[@]}"; do
  [ -n "${sdc[$mode]:-}" ] || { echo "run_flat: unknown mode $mode" >&2; exit 2; }
  folder=$out/$corner/$mode
  rm -rf "$folder"
  mkdir -p "$folder"

  FLAT_ROOT=$root FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_SDC=${sdc[$mode]} FLAT_OUT=$folder \
  FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef \
  FLAT_SLICE_NETLIST=$slice_netlist FLAT_SLICE_SPEFS=$slice_spefs \
  FLAT_PARASITICS=$parasitics \
    sta -no_init -no_splash -threads "$threads" -exit tests/flat_timing/flat_timing.tcl \
    > "$folder/sta.log" 2>&1
  code=$?

  # A session that stopped on a Tcl error also exits 1, so the code counts
  # only with the script's own result line beside it.
  result=$(sed -n 's/^result //p' "$folder/summary.txt" 2>/dev/null | tail -n 1)
  case "$code:$result" in
    0:PASS|1:FAIL|2:ERROR) ;;
    *) echo "run_flat: $mode stopped with exit $code and result '${result:-none}', see $folder/sta.log" >&2
       code=2 ;;
  esac
  echo "run_flat: $corner $mode ${result:-ERROR} (exit $code)"
  sed -n "s/^violation /run_flat: $corner $mode violation /p" "$folder/summary.txt" 2>/dev/null
  [ "$code" -gt "$status" ] && status=$code
done

# ---------------------------------------------------------------- summary
{
  for mode in "${modes[@]}"; do
    echo "== $mode"
    cat "$out/$corner/$mode/summary.txt" 2>/dev/null || echo "no summary"
  done
  echo "flat timing $corner: exit $status"
} > "$out/$corner/summary.txt"
exit "$status"
