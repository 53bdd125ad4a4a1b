#!/usr/bin/env bash
# ============================================================================
# run.sh : proofs of tests/formal, each with its fault case
# ============================================================================
# Usage: tests/formal/run.sh OUT_DIR
# Each proof must end in PASS on the RTL and in FAIL on a damaged copy of
# it. Any other status, a crash or a time-out fails the run.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:?usage: run.sh OUT_DIR}")
rm -rf "$out" && mkdir -p "$out"


check() {   # name proof rtl_dir expected
  local name=$1 proof=$2 rtl=$3 expected=$4 work="$out/$1"
  mkdir -p "$work"
  sed -e "s|^\.\./\.\./rtl/|$rtl/|" -e "s|^\([a-z_]*\.sv\)$|$root/tests/formal/\1|" \
    "$root/tests/formal/$proof.sby" > "$work/$proof.sby"
  local status
  status=$(cd "$work" && timeout 1800 sby -f "$proof.sby" > sby.log 2>&1; \
           sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' sby.log | tail -1)
  echo "formal: $name: ${status:-NO STATUS} (expected $expected)"
  [[ "$status" == "$expected" ]]
}

damage() {  # name file sed_expression
  local dir="$out/$1_rtl"
  mkdir -p "$dir"
  cp "$root"/rtl/*.sv "$dir/"
  sed "$3" "$root/rtl/$2" > "$dir/$2"
  if cmp -s "$root/rtl/$2" "$dir/$2"; then
    echo "formal: the fault case $1 changed nothing in $2" >&2
    exit 1
  fi
}

# ---------------------------------------------------------------- proofs
check east_in_index east_in_index "$root/rtl" PASS
check east_in_tail east_in_tail "$root/rtl" PASS
check east_arb_operand east_arb_operand "$root/rtl" PASS
check east_out_select east_out_select "$root/rtl" PASS

# ---------------------------------------------------------------- fault cases
damage index_pop mdc_east_in.sv 's/head_next = header_queue\[1\];/head_next = header_queue[0];/'
check east_in_index_fault east_in_index "$out/index_pop_rtl" FAIL
damage index_predecode mdc_east_in.sv "s/high_next\[index_next\[6:3\]\] = 1'b1;/high_next[index_next[5:2]] = 1'b1;/"
check east_in_predecode_fault east_in_index "$out/index_predecode_rtl" FAIL
damage tail_rotate mdc_east_in.sv "s/beat_tail_select <= {beat_tail_select\[BEAT_DEPTH-2:0\], beat_tail_select\[BEAT_DEPTH-1\]};/beat_tail_select <= {beat_tail_select[BEAT_DEPTH-3:0], beat_tail_select[BEAT_DEPTH-1:BEAT_DEPTH-2]};/"
check east_in_tail_fault east_in_tail "$out/tail_rotate_rtl" FAIL

damage operand_pick mdc_east_arb.sv 's/operand <= SUM_BITS.({capture_line\[pick_slice\], pick_slice});/operand <= SUM_BITS'"'"'({capture_line[0], pick_slice});/'
check east_arb_operand_fault east_arb_operand "$out/operand_pick_rtl" FAIL
damage select_slice mdc_east_out.sv "s/pull_next \&\& !target_west \&\& target_slice == 2'd0,/pull_next \&\& !target_west \&\& target_slice == 2'd1,/"
check east_out_select_fault east_out_select "$out/select_slice_rtl" FAIL
echo "formal: PASS"
