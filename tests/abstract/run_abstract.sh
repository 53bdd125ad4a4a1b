#!/usr/bin/env bash
# ============================================================================
# run_abstract.sh : slice Liberty model against flat timing
# ============================================================================
# Usage: run_abstract.sh CORNER OUT
# Exits 0 when every port group agrees within the tolerance, 1 when one
# does not and 2 when the comparison could not be made.
set -uo pipefail

corner=${1:?corner SS, TT or FF}
out=${2:?output folder}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
threads=${ABSTRACT_THREADS:-2}
tolerance=${ABSTRACT_TOLERANCE:-30}

# ---------------------------------------------------------------- inputs
source tests/flat_timing/inputs.sh
views=${ABSTRACT_VIEWS:-build/mdc_slice/results/asap7/mdc_slice/base}
model=${ABSTRACT_MODEL:-$views/mdc_slice_$(case $corner in SS) echo slow ;; TT) echo typ ;; *) echo fast ;; esac).lib}
sdc=flow/mdc_top/constraints/mdc_top.sdc

folder=$out/$corner
mkdir -p "$folder"

# ---------------------------------------------------------------- sessions
# A fault case may reuse the flat pins of an earlier run.
run_session() {
  local name=$1 script=$2
  rm -rf "$folder/$name"
  mkdir -p "$folder/$name"
  FLAT_ROOT=$root FLAT_CORNER=$corner FLAT_MODE=func FLAT_SDC=$sdc FLAT_OUT=$folder/$name \
  FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef \
  FLAT_SLICE_NETLIST=$slice_netlist FLAT_SLICE_SPEFS=$slice_spefs \
  FLAT_PARASITICS=$parasitics ABSTRACT_MODEL=$model \
    sta -no_init -no_splash -threads "$threads" -exit "$script" > "$folder/$name/sta.log" 2>&1
  local code=$?
  local result
  result=$(sed -n 's/^result //p' "$folder/$name/summary.txt" 2>/dev/null | tail -n 1)
  if [ "$code:$result" != "0:REPORT" ]; then
    echo "run_abstract: $name session stopped with exit $code and result '${result:-none}', see $folder/$name/sta.log" >&2
    echo "run_abstract: $corner ERROR (exit 2)"
    exit 2
  fi
}

flat_ports=${ABSTRACT_FLAT_PORTS:-}
if [ -z "$flat_ports" ]; then
  run_session flat tests/abstract/flat_ports.tcl
  flat_ports=$folder/flat/ports.tsv
fi
run_session model tests/abstract/model_ports.tcl

# ---------------------------------------------------------------- comparison
python3 tests/abstract/compare_abstract.py --flat "$flat_ports" --model "$folder/model/ports.tsv" \
  --corner "$corner" --tolerance "$tolerance" --summary "$folder/summary.txt" > /dev/null
code=$?
result=$(sed -n 's/^result //p' "$folder/summary.txt" 2>/dev/null | tail -n 1)
case "$code:$result" in
  0:PASS|1:FAIL|2:ERROR) ;;
  *) echo "run_abstract: comparison stopped with exit $code and result '${result:-none}'" >&2
     code=2 ;;
esac
echo "run_abstract: $corner ${result:-ERROR} (exit $code)"
exit "$code"
