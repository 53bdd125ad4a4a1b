# ============================================================================
# handoff.mk : hand-off views of both levels, checked and listed
# ============================================================================
HANDOFF_OUT           ?= build/handoff
HANDOFF_LOGS          ?= build/handoff_logs
HANDOFF_SLICE_RESULTS ?= build/mdc_slice/results/asap7/mdc_slice/base
HANDOFF_TOP_RESULTS   ?= build/mdc_top/results/asap7/mdc_top/eco
HANDOFF_SLICE_SIGNOFF ?= build/signoff/mdc_slice
HANDOFF_TOP_SIGNOFF   ?= build/signoff/mdc_top

# Databases built in this checkout carry its commit. Views of an earlier
# run are handed over with that run's name and commit given here.
HANDOFF_COMMIT       ?= $(shell git describe --always --dirty)
HANDOFF_SLICE_RUN    ?= local
HANDOFF_SLICE_COMMIT ?= $(HANDOFF_COMMIT)
HANDOFF_TOP_RUN      ?= local
HANDOFF_TOP_COMMIT   ?= $(HANDOFF_COMMIT)

HANDOFF_SLICE    = $(HANDOFF_OUT)/mdc_slice
HANDOFF_TOP      = $(HANDOFF_OUT)/mdc_top
HANDOFF_SENSOR   = $(HANDOFF_OUT)/mdc_tsensor
HANDOFF_KIT      = $(FLOW_HOME)/platforms/asap7
HANDOFF_OPENROAD = HANDOFF_SCRATCH=$(HANDOFF_LOGS)/liberty openroad -exit -no_init -no_splash -threads 2
HANDOFF_CORNERS  = SS TT FF
HANDOFF_MODES    = func shift

# Mode and corner of a stem such as func_SS
handoff_mode   = $(word 1,$(subst _, ,$1))
handoff_corner = $(word 2,$(subst _, ,$1))

.PHONY: handoff handoff-slice handoff-top handoff-sensor handoff-manifest handoff-fault handoff-fault-reports

# Every openroad session loads a whole level, so they run one at a time.
.NOTPARALLEL: handoff-slice handoff-top

# ---------------------------------------------------------------- hand-off
# The folder is emptied first, so that no view of an earlier run is listed.
handoff:
	rm -rf $(HANDOFF_OUT) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_SLICE) $(HANDOFF_TOP) $(HANDOFF_SENSOR) $(HANDOFF_LOGS)
	$(MAKE) --no-print-directory handoff-slice
	$(MAKE) --no-print-directory handoff-top
	$(MAKE) --no-print-directory handoff-sensor
	$(MAKE) --no-print-directory handoff-manifest

# ---------------------------------------------------------------- slice
HANDOFF_SLICE_ODB  = $(HANDOFF_SLICE_RESULTS)/6_final.odb
HANDOFF_SLICE_LIBS = $(HANDOFF_KIT)/lib/NLDM/fakeram_256x128.lib $(HANDOFF_KIT)/lib/NLDM/fakeram7_64x28.lib
HANDOFF_SLICE_SDC_func  = flow/mdc_slice/constraints/mdc_slice.sdc
HANDOFF_SLICE_SDC_shift = flow/mdc_slice/constraints/mdc_slice_shift.sdc

handoff-slice: $(HANDOFF_SLICE)/timing/func_SS_summary.txt \
               $(HANDOFF_SLICE)/mdc_slice_budgets.toml $(HANDOFF_SLICE)/mdc_slice_budgets.txt \
               $(HANDOFF_SLICE)/mdc_slice.gds $(HANDOFF_SLICE)/mdc_slice.lef $(HANDOFF_SLICE)/mdc_slice.v \
               $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/mdc_slice_$(corner).lib $(HANDOFF_SLICE)/mdc_slice_$(corner).spef) \
               $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/mdc_slice_$(mode)_$(corner).sdc))

# The reports come first. They stop the hand-off when the sign-off run
# judged another database, or at the top other slice views, than the ones
# handed over.
$(HANDOFF_SLICE)/timing/func_SS_summary.txt: $(HANDOFF_SLICE_ODB)
	python3 flow/handoff/reports.py mdc_slice $(HANDOFF_SLICE_SIGNOFF) $(HANDOFF_SLICE) $(HANDOFF_SLICE_RESULTS)

$(HANDOFF_SLICE)/mdc_slice.gds: $(HANDOFF_SLICE_RESULTS)/6_final.gds
	cp $< $@

# The tree stage writes early views under the same names as the routed
# ones, so a view older than the final database is refused.
HANDOFF_SLICE_VIEW_SS = slow
HANDOFF_SLICE_VIEW_TT = typ
HANDOFF_SLICE_VIEW_FF = fast

$(HANDOFF_SLICE)/mdc_slice_%.lib: $(HANDOFF_SLICE_ODB)
	test $(HANDOFF_SLICE_RESULTS)/mdc_slice_$(HANDOFF_SLICE_VIEW_$*).lib -nt $<
	cp $(HANDOFF_SLICE_RESULTS)/mdc_slice_$(HANDOFF_SLICE_VIEW_$*).lib $@

$(HANDOFF_SLICE)/mdc_slice.lef: $(HANDOFF_SLICE_ODB)
	test $(HANDOFF_SLICE_RESULTS)/mdc_slice.lef -nt $<
	cp $(HANDOFF_SLICE_RESULTS)/mdc_slice.lef $@

# Netlist
$(HANDOFF_SLICE)/mdc_slice.v: $(HANDOFF_SLICE_ODB)
	HANDOFF_ODB=$< HANDOFF_NETLIST=$@ \
	  $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl > $(HANDOFF_LOGS)/mdc_slice_netlist.log 2>&1

# ASAP7 has one set of extraction rules, so sign-off extracts once and
# its three corner files hold the same parasitics.
$(HANDOFF_SLICE)/mdc_slice_%.spef: $(HANDOFF_SLICE_SIGNOFF)/parasitics/%.spef | $(HANDOFF_SLICE)/timing/func_SS_summary.txt
	cp $< $@

# One session for each mode and corner, since the helper that the SDCs
# source picks the register nearest the mean clock arrival of the corner.
$(HANDOFF_SLICE)/mdc_slice_%.sdc: $(HANDOFF_SLICE_ODB) | $(HANDOFF_SLICE)/timing/func_SS_summary.txt
	HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_MACRO_LIBS="$(HANDOFF_SLICE_LIBS)" HANDOFF_ODB=$< \
	  HANDOFF_SPEF=$(HANDOFF_SLICE_SIGNOFF)/parasitics/$(call handoff_corner,$*).spef \
	  HANDOFF_SDC=$(HANDOFF_SLICE_SDC_$(call handoff_mode,$*)) HANDOFF_TARGET=$@ \
	  $(HANDOFF_OPENROAD) flow/handoff/constraints.tcl > $(HANDOFF_LOGS)/mdc_slice_$*.log 2>&1

# Budget set and both sides of it, as the budget check of the sign-off run
# timed them on these layouts.
$(HANDOFF_SLICE)/mdc_slice_budgets.toml: signoff/mdc_slice.budgets.toml
	cp $< $@

$(HANDOFF_SLICE)/mdc_slice_budgets.txt: $(BUDGET_OUT)/both/budgets.txt
	grep -q '^result PASS$$' $<
	cp $< $@

# ---------------------------------------------------------------- top
HANDOFF_TOP_ODB = $(HANDOFF_TOP_RESULTS)/6_final.odb
HANDOFF_TOP_SDC_func  = flow/mdc_top/constraints/mdc_top.sdc
HANDOFF_TOP_SDC_shift = flow/mdc_top/constraints/mdc_top_shift.sdc
HANDOFF_TOP_LIBS_SS = $(HANDOFF_KIT)/lib/NLDM/fakeregfile_128x64.lib views/mdc_tsensor_ss.lib $(HANDOFF_SLICE)/mdc_slice_SS.lib
HANDOFF_TOP_LIBS_TT = $(HANDOFF_KIT)/lib/NLDM/fakeregfile_128x64.lib views/mdc_tsensor_tt.lib $(HANDOFF_SLICE)/mdc_slice_TT.lib
HANDOFF_TOP_LIBS_FF = $(HANDOFF_KIT)/lib/NLDM/fakeregfile_128x64.lib views/mdc_tsensor_ff.lib $(HANDOFF_SLICE)/mdc_slice_FF.lib

handoff-top: $(HANDOFF_TOP)/timing/func_SS_summary.txt \
             $(HANDOFF_TOP)/mdc_top.gds $(HANDOFF_TOP)/mdc_top.v \
             $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/mdc_top_$(corner).spef) \
             $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/mdc_top_$(mode)_$(corner).sdc)) \
             $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/mdc_top_$(corner).lib) \
             $(HANDOFF_TOP)/mdc_top.lef $(HANDOFF_TOP)/ir/sensor_supply.txt

# Reports of the sign-off run
$(HANDOFF_TOP)/timing/func_SS_summary.txt: $(HANDOFF_TOP_ODB)
	python3 flow/handoff/reports.py mdc_top $(HANDOFF_TOP_SIGNOFF) $(HANDOFF_TOP) $(HANDOFF_TOP_RESULTS) $(HANDOFF_SLICE_RESULTS)

# The flow's GDS already holds the slice's layout, and the sensor, which
# has none, gets its abstract.
$(HANDOFF_TOP)/mdc_top.gds: $(HANDOFF_TOP_RESULTS)/6_final.gds views/mdc_tsensor.lef
	python3 flow/handoff/merge_gds.py $< views/mdc_tsensor.lef $(HANDOFF_KIT)/KLayout/asap7.lyt $@

# Netlist
$(HANDOFF_TOP)/mdc_top.v: $(HANDOFF_TOP_ODB)
	HANDOFF_ODB=$< HANDOFF_NETLIST=$@ \
	  $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl > $(HANDOFF_LOGS)/mdc_top_netlist.log 2>&1

# Parasitics
$(HANDOFF_TOP)/mdc_top_%.spef: $(HANDOFF_TOP_SIGNOFF)/parasitics/%.spef | $(HANDOFF_TOP)/timing/func_SS_summary.txt
	cp $< $@

$(HANDOFF_TOP)/mdc_top_%.sdc: $(HANDOFF_TOP_ODB) | $(HANDOFF_TOP)/timing/func_SS_summary.txt
	HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_MACRO_LIBS="$(HANDOFF_TOP_LIBS_$(call handoff_corner,$*))" HANDOFF_ODB=$< \
	  HANDOFF_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(call handoff_corner,$*).spef \
	  HANDOFF_SDC=$(HANDOFF_TOP_SDC_$(call handoff_mode,$*)) HANDOFF_TARGET=$@ \
	  $(HANDOFF_OPENROAD) flow/handoff/constraints.tcl > $(HANDOFF_LOGS)/mdc_top_$*.log 2>&1

# One session a corner, or every model gets the slow clock-to-output.
$(HANDOFF_TOP)/mdc_top_%.lib: $(HANDOFF_TOP)/mdc_top_func_%.sdc
	HANDOFF_CORNER=$* HANDOFF_MACRO_LIBS="$(HANDOFF_TOP_LIBS_$*)" HANDOFF_ODB=$(HANDOFF_TOP_ODB) \
	  HANDOFF_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$*.spef \
	  HANDOFF_SDC=$< HANDOFF_VIEW_SDC=$(HANDOFF_LOGS)/mdc_top_views_$*.sdc HANDOFF_VIEWS=$(HANDOFF_TOP) \
	  $(HANDOFF_OPENROAD) flow/handoff/top_views.tcl > $(HANDOFF_LOGS)/mdc_top_views_$*.log 2>&1

# Abstract, from the slow corner's session
$(HANDOFF_TOP)/mdc_top.lef: $(HANDOFF_TOP)/mdc_top_SS.lib
	test -s $@

# A drop over the target is handed over as reported, since the check's
# exit status 1 still gives a complete report. Only exit status 2, a check
# that cannot run, stops the hand-off.
$(HANDOFF_TOP)/ir/sensor_supply.txt: $(HANDOFF_TOP_ODB) | $(HANDOFF_TOP)/timing/func_SS_summary.txt
	status=0; \
	openroad -python -no_init -no_splash tests/check_sensor_ir.py $< $(HANDOFF_TOP_SIGNOFF) > $@.part 2>&1 || status=$$?; \
	cat $@.part; \
	test $$status -le 1 && grep -q "^check_sensor_ir: " $@.part
	mv $@.part $@

# ---------------------------------------------------------------- sensor
handoff-sensor:
	cp views/mdc_tsensor.lef rtl/models/mdc_tsensor.sv $(HANDOFF_SENSOR)/
	for corner in $(HANDOFF_CORNERS); do \
	  cp views/mdc_tsensor_$${corner,,}.lib $(HANDOFF_SENSOR)/mdc_tsensor_$$corner.lib || exit 1; \
	done

# ---------------------------------------------------------------- manifest
HANDOFF_MANIFEST = python3 flow/handoff/manifest.py \
  --slice-results $(HANDOFF_SLICE_RESULTS) --slice-signoff $(HANDOFF_SLICE_SIGNOFF) \
  --slice-run "$(HANDOFF_SLICE_RUN)" --slice-commit $(HANDOFF_SLICE_COMMIT) \
  --top-results $(HANDOFF_TOP_RESULTS) --top-signoff $(HANDOFF_TOP_SIGNOFF) \
  --top-run "$(HANDOFF_TOP_RUN)" --top-commit $(HANDOFF_TOP_COMMIT) \
  --commit $(HANDOFF_COMMIT)

handoff-manifest:
	$(HANDOFF_MANIFEST) $(HANDOFF_OUT)

# ---------------------------------------------------------------- fault case
# A copy of the finished hand-off, linked file by file, loses one view and
# gets an empty one, an SDC that still sources the sign-off helper, a
# netlist without scan flip-flops, a GDS whose slice cell is empty and a
# file that no row lists. The check must name each and write no manifest.
HANDOFF_FAULT = $(HANDOFF_OUT)_fault

handoff-fault: handoff-fault-reports
	test -s $(HANDOFF_OUT)/manifest.tsv
	rm -rf $(HANDOFF_FAULT)
	cp -al $(HANDOFF_OUT) $(HANDOFF_FAULT)
	rm $(HANDOFF_FAULT)/manifest.tsv $(HANDOFF_FAULT)/mdc_top/mdc_top_TT.lib
	rm $(HANDOFF_FAULT)/mdc_slice/mdc_slice_FF.spef
	touch $(HANDOFF_FAULT)/mdc_slice/mdc_slice_FF.spef
	rm $(HANDOFF_FAULT)/mdc_top/mdc_top_shift_SS.sdc
	{ echo "source /opt/signoff/sdc.tcl"; cat $(HANDOFF_OUT)/mdc_top/mdc_top_shift_SS.sdc; } > $(HANDOFF_FAULT)/mdc_top/mdc_top_shift_SS.sdc
	rm $(HANDOFF_FAULT)/mdc_slice/mdc_slice.v
	grep -v "^ *SDFH" $(HANDOFF_OUT)/mdc_slice/mdc_slice.v > $(HANDOFF_FAULT)/mdc_slice/mdc_slice.v
	rm $(HANDOFF_FAULT)/mdc_top/mdc_top.gds
	python3 -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  cell = layout.cell('mdc_slice'); cell.prune_subcells(); cell.clear_shapes(); layout.write(sys.argv[2])" \
	  $(HANDOFF_OUT)/mdc_top/mdc_top.gds $(HANDOFF_FAULT)/mdc_top/mdc_top.gds
	echo stray > $(HANDOFF_FAULT)/mdc_top/notes.txt
	tests/faults/expect_status.sh 1 $(HANDOFF_LOGS)/fault.txt "mdc_top/mdc_top_TT.lib: Liberty is missing" \
	  $(HANDOFF_MANIFEST) $(HANDOFF_FAULT)
	for miss in "mdc_slice/mdc_slice_FF.spef: SPEF is empty" \
	            "mdc_top/mdc_top_shift_SS.sdc: SDC still needs the sign-off helper" \
	            "mdc_slice/mdc_slice.v: netlist has no scan flip-flop" \
	            "mdc_top/mdc_top.gds: cell mdc_slice is missing or empty" \
	            "mdc_top/notes.txt: not a listed view" \
	            "no manifest written"; do \
	  grep -q "$$miss" $(HANDOFF_LOGS)/fault.txt || { echo "handoff-fault: no miss '$$miss'"; exit 1; }; \
	done
	test ! -e $(HANDOFF_FAULT)/manifest.tsv
	rm -rf $(HANDOFF_FAULT)
	@echo "handoff-fault: every damaged view was named"

# A slice results folder, linked file by file, with a LEF that the top's
# sign-off run did not judge must stop the reports with exit status 2.
HANDOFF_FAULT_RESULTS = $(HANDOFF_FAULT)_results/asap7/mdc_slice/base

handoff-fault-reports:
	rm -rf $(HANDOFF_FAULT)_results $(HANDOFF_FAULT)_reports
	mkdir -p $(HANDOFF_FAULT_RESULTS)
	cp -rs $(abspath $(HANDOFF_SLICE_RESULTS))/. $(HANDOFF_FAULT_RESULTS)
	rm $(HANDOFF_FAULT_RESULTS)/mdc_slice.lef
	{ cat $(HANDOFF_SLICE_RESULTS)/mdc_slice.lef; echo "# changed"; } > $(HANDOFF_FAULT_RESULTS)/mdc_slice.lef
	tests/faults/expect_status.sh 2 $(HANDOFF_LOGS)/fault_reports.txt "mdc_slice.lef is not the file that the sign-off run .* judged" \
	  python3 flow/handoff/reports.py mdc_top $(HANDOFF_TOP_SIGNOFF) $(HANDOFF_FAULT)_reports $(HANDOFF_TOP_RESULTS) $(HANDOFF_FAULT_RESULTS)
	rm -rf $(HANDOFF_FAULT)_results $(HANDOFF_FAULT)_reports
