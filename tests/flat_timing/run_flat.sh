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
# Parasitics extracted by sign-off come first, then the flow's own final
# extraction. Netlist and SPEF are taken from the same place, because
# sign-off rewrites escaped slashes in names and the flow does not.
pick_level() {
  local level=$1
  local signoff_dir=$2
  local flow_dir=build/$level/results/asap7/$level/base
  # The top's ECO variant, where it was made, is the layout that sign-off reads.
  if [ -f "build/$level/results/asap7/$level/eco/6_final.v" ]; then
    flow_dir=build/$level/results/asap7/$level/eco
  fi
  if [ -f "$signoff_dir/layout/final.v" ] && [ -f "$signoff_dir/parasitics/$corner.spef" ]; then
    echo "$signoff_dir/layout/final.v $signoff_dir/parasitics/$corner.spef sign-off"
  elif [ -f "$flow_dir/6_final.v" ] && [ -f "$flow_dir/6_final.spef" ]; then
    echo "$flow_dir/6_final.v $flow_dir/6_final.spef flow"
  fi
}

read -r top_netlist top_spef top_source <<< "$(pick_level mdc_top "${FLAT_SIGNOFF_TOP:-build/signoff/mdc_top}")"
read -r slice_netlist slice_spef slice_source <<< "$(pick_level mdc_slice "${FLAT_SIGNOFF_SLICE:-build/signoff/mdc_slice}")"
top_netlist=${FLAT_TOP_NETLIST:-$top_netlist}
top_spef=${FLAT_TOP_SPEF:-$top_spef}
slice_netlist=${FLAT_SLICE_NETLIST:-$slice_netlist}
slice_spef=${FLAT_SLICE_SPEF:-$slice_spef}
parasitics=${FLAT_PARASITICS:-"top extracted by ${top_source:-none}, slice by ${slice_source:-none}"}

if [ -z "$top_netlist" ] || [ -z "$top_spef" ] || [ -z "$slice_netlist" ] || [ -z "$slice_spef" ]; then
  echo "run_flat: no routed netlist with parasitics for both levels at $corner" >&2
  exit 2
fi

slice_spefs=${FLAT_SLICE_SPEFS:-}
if [ -z "$slice_spefs" ]; then
  for instance in u_slice0 u_slice1 u_slice2 u_slice3; do
    slice_spefs+="$instance $slice_spef "
  done
fi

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
