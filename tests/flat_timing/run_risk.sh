#!/usr/bin/env bash
# ============================================================================
# run_risk.sh : flat slack of the known timing risks
# ============================================================================
# Usage: run_risk.sh CORNER OUT
# Writes OUT/CORNER.txt and exits 0, or 2 when the report could not be made.
set -uo pipefail

corner=${1:?corner SS or FF}
out=${2:?output folder}

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
threads=${FLAT_THREADS:-2}

# ---------------------------------------------------------------- inputs
source tests/flat_timing/inputs.sh
sdc=${FLAT_SDC_FUNC:-flow/mdc_top/constraints/mdc_top.sdc}

# ---------------------------------------------------------------- session
folder=$out/$corner
report=$out/$corner.txt
rm -rf "$folder" "$report"
mkdir -p "$folder"

FLAT_ROOT=$root FLAT_CORNER=$corner FLAT_MODE=func FLAT_SDC=$sdc FLAT_OUT=$folder FLAT_REPORT=$report \
FLAT_TOP_NETLIST=$top_netlist FLAT_TOP_SPEF=$top_spef \
FLAT_SLICE_NETLIST=$slice_netlist FLAT_SLICE_SPEFS=$slice_spefs \
FLAT_PARASITICS=$parasitics \
  sta -no_init -no_splash -threads "$threads" -exit tests/flat_timing/risk_paths.tcl \
  > "$folder/sta.log" 2>&1
code=$?

# A session that stopped on a Tcl error exits 1 without a result line.
result=$(sed -n 's/^result //p' "$report" 2>/dev/null | tail -n 1)
case "$code:$result" in
  0:REPORT|2:ERROR) ;;
  *) echo "run_risk: stopped with exit $code and result '${result:-none}', see $folder/sta.log" >&2
     code=2 ;;
esac
echo "run_risk: $corner ${result:-ERROR} (exit $code)"
exit "$code"
