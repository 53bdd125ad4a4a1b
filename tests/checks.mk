# ============================================================================
# checks.mk : scan shift and four-state simulation checks
# ============================================================================

CHECKS_OUT      ?= build/checks
CHECK_SLICE_ODB ?= build/mdc_slice/results/asap7/mdc_slice/base/6_final.odb
CHECK_TOP_ODB   ?= build/mdc_top/results/asap7/mdc_top/base/6_final.odb

# Netlists carry the stage in their name, so that a run on another stage
# never reads a stale one. Each is written under a temporary name first, to
# avoid leaving a partial netlist that make would take as up to date.
CHECK_SLICE_NETLIST := $(CHECKS_OUT)/netlists/mdc_slice_$(basename $(notdir $(CHECK_SLICE_ODB))).v
CHECK_TOP_NETLIST   := $(CHECKS_OUT)/netlists/mdc_top_$(basename $(notdir $(CHECK_TOP_ODB))).v

.PHONY: checks-sim scan-shift scan-shift-slice scan-shift-top scan-shift-fault
.PHONY: four-state four-state-rtl four-state-netlist four-state-fault

checks-sim: scan-shift four-state
scan-shift: scan-shift-slice scan-shift-top scan-shift-fault
four-state: four-state-rtl four-state-netlist four-state-fault

# ---------------------------------------------------------------- netlists
$(CHECK_SLICE_NETLIST): $(CHECK_SLICE_ODB) tests/scan_shift/write_netlist.tcl
	mkdir -p $(@D)
	CHECK_ODB=$< CHECK_NETLIST=$@.part openroad -no_init -exit -threads 2 tests/scan_shift/write_netlist.tcl > $@.log 2>&1
	mv $@.part $@

$(CHECK_TOP_NETLIST): $(CHECK_TOP_ODB) tests/scan_shift/write_netlist.tcl
	mkdir -p $(@D)
	CHECK_ODB=$< CHECK_NETLIST=$@.part openroad -no_init -exit -threads 2 tests/scan_shift/write_netlist.tcl > $@.log 2>&1
	mv $@.part $@

# ---------------------------------------------------------------- scan shift
scan-shift-slice: $(CHECK_SLICE_NETLIST)
	python3 tests/scan_shift/scan_shift.py slice $< --out $(CHECKS_OUT)/scan_shift_slice

# The routed top and four slices are about 185,000 cells for 7,450 shift
# cycles. Icarus took 2,960 s on an idle machine (run k01) and timed out at
# 3,600 s on a loaded one, so the top gets three hours.
SCAN_SHIFT_TOP_TIMEOUT ?= 10800

scan-shift-top: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)
	python3 tests/scan_shift/scan_shift.py top $^ --out $(CHECKS_OUT)/scan_shift_top --timeout $(SCAN_SHIFT_TOP_TIMEOUT)

# Each damaged slice netlist must end in exit 1 with its own miss.
scan-shift-fault: $(CHECK_SLICE_NETLIST)
	for case in swap:"scan flip-flops on no chain" open:"chain 1 cannot be traced" enable:"chain 2: .*first error"; do \
	  name=$${case%%:*}; \
	  out=$(CHECKS_OUT)/scan_shift_fault/$$name; \
	  mkdir -p $$out; \
	  python3 tests/faults/break_scan_chain.py $< $$out/mdc_slice.v $$name; \
	  status=0; \
	  python3 tests/scan_shift/scan_shift.py slice $$out/mdc_slice.v --out $$out > $$out/result.txt || status=$$?; \
	  cat $$out/result.txt; \
	  if [ $$status -ne 1 ] || ! grep -q "MISS .*$${case#*:}" $$out/result.txt; then \
	    echo "scan-shift-fault: $$name gave exit $$status without the expected miss"; \
	    exit 1; \
	  fi; \
	done

# ---------------------------------------------------------------- four-state
four-state-rtl:
	python3 tests/four_state/four_state.py rtl --out $(CHECKS_OUT)/four_state_rtl

four-state-netlist: $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST)
	python3 tests/four_state/four_state.py netlist $^ --out $(CHECKS_OUT)/four_state_netlist

# The copy without the reset of the west credit start-up counter must miss.
four-state-fault:
	python3 tests/faults/drop_register_reset.py rtl $(CHECKS_OUT)/four_state_fault/rtl mdc_west_in.sv startup
	status=0; \
	python3 tests/four_state/four_state.py rtl --rtl $(CHECKS_OUT)/four_state_fault/rtl \
	  --out $(CHECKS_OUT)/four_state_fault > $(CHECKS_OUT)/four_state_fault/result.txt || status=$$?; \
	cat $(CHECKS_OUT)/four_state_fault/result.txt; \
	if [ $$status -ne 1 ] || ! grep -q "MISS west_req_crd: unknown" $(CHECKS_OUT)/four_state_fault/result.txt; then \
	  echo "four-state-fault: exit $$status without the expected miss"; \
	  exit 1; \
	fi

# ---------------------------------------------------------------- proofs
# Properties of the RTL proved by k-induction, each with its fault case
# (tests/formal/run.sh).
.PHONY: formal
formal:
	tests/formal/run.sh $(CHECKS_OUT)/formal
