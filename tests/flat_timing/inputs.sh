# ============================================================================
# inputs.sh : routed netlists and parasitics of both levels
# ============================================================================
# Sourced from the repository root with corner set.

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
  echo "$(basename "$0" .sh): no routed netlist with parasitics for both levels at $corner" >&2
  exit 2
fi

slice_spefs=${FLAT_SLICE_SPEFS:-}
if [ -z "$slice_spefs" ]; then
  for instance in u_slice0 u_slice1 u_slice2 u_slice3; do
    slice_spefs+="$instance $slice_spef "
  done
fi
