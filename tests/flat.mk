# ============================================================================
# flat.mk : flat timing of both levels with extracted parasitics
# ============================================================================
FLAT_OUT          ?= build/flat_timing
FLAT_DRY          ?= $(FLAT_OUT)/dry
FLAT_DRY_CORNER   ?= SS
FLAT_SLICE_STAGES  = $(addprefix build/mdc_slice/results/asap7/mdc_slice/base/,3_place.odb 4_cts.odb 5_1_grt.odb)
FLAT_TOP_STAGES    = $(addprefix build/mdc_top/results/asap7/mdc_top/base/,3_place.odb 4_cts.odb 5_1_grt.odb)
FLAT_SLICE_ODB    ?= $(lastword $(wildcard $(FLAT_SLICE_STAGES)))
FLAT_TOP_ODB      ?= $(lastword $(wildcard $(FLAT_TOP_STAGES)))
FLAT_SLICE_RC     ?= flow/mdc_slice/parasitics.tcl
FLAT_TOP_RC       ?= $(firstword $(wildcard flow/mdc_top/parasitics.tcl) $(FLOW_HOME)/platforms/asap7/setRC.tcl)
FLAT_RUN           = tests/flat_timing/run_flat.sh
FLAT_RISK         ?= $(FLAT_OUT)/risk_paths
FLAT_RISK_RUN      = tests/flat_timing/run_risk.sh

.PHONY: flat-timing flat-timing-ss flat-timing-ff flat-timing-estimate flat-timing-dry flat-timing-fault
.PHONY: risk-paths risk-paths-ss risk-paths-ff risk-paths-fault

# ---------------------------------------------------------------- routed levels
# One session for each mode and corner. The slow corner pairs with the
# maximum RC and the fast one with the minimum, which in ASAP7 are one set.
flat-timing: flat-timing-ss flat-timing-ff

flat-timing-ss:
	$(FLAT_RUN) SS $(FLAT_OUT)

flat-timing-ff:
	$(FLAT_RUN) FF $(FLAT_OUT)

# ---------------------------------------------------------------- dry run
# Placement estimates in place of extraction, for use before routing, on
# the latest database of each level. The results are marked as a dry run.
flat-timing-estimate:
	@test -n "$(FLAT_SLICE_ODB)" -a -n "$(FLAT_TOP_ODB)" || { echo "flat-timing: no placed database of both levels" >&2; exit 2; }
	mkdir -p $(FLAT_DRY)
	FLAT_ROOT=$(CURDIR) FLAT_ODB=$(FLAT_SLICE_ODB) FLAT_TARGET=$(FLAT_DRY)/mdc_slice \
	  FLAT_RC=$(FLAT_SLICE_RC) \
	  openroad -exit -no_init -threads 2 tests/flat_timing/estimate.tcl > $(FLAT_DRY)_slice.log 2>&1
	FLAT_ROOT=$(CURDIR) FLAT_ODB=$(FLAT_TOP_ODB) FLAT_TARGET=$(FLAT_DRY)/mdc_top \
	  FLAT_RC=$(FLAT_TOP_RC) \
	  openroad -exit -no_init -threads 2 tests/flat_timing/estimate.tcl > $(FLAT_DRY)_top.log 2>&1

FLAT_DRY_INPUTS = FLAT_TOP_NETLIST=$(FLAT_DRY)/mdc_top/final.v \
                  FLAT_TOP_SPEF=$(FLAT_DRY)/mdc_top/estimated.spef \
                  FLAT_SLICE_NETLIST=$(FLAT_DRY)/mdc_slice/final.v \
                  FLAT_SLICE_SPEF=$(FLAT_DRY)/mdc_slice/estimated.spef

flat-timing-dry: flat-timing-estimate
	$(FLAT_DRY_INPUTS) FLAT_PARASITICS="dry run, placement estimates" $(FLAT_RUN) $(FLAT_DRY_CORNER) $(FLAT_DRY)/result

# ---------------------------------------------------------------- fault case
# u_slice2 gets a SPEF that keeps only its first net, a second run names a
# SPEF that does not exist, and a third reads an SDC whose case analysis
# names a slice pin that is not there. Each must stop with exit 2.
flat-timing-fault: flat-timing-estimate
	awk '{ print } /^\*END/ { exit }' $(FLAT_DRY)/mdc_slice/estimated.spef > $(FLAT_DRY)/one_net.spef
	$(FLAT_DRY_INPUTS) FLAT_PARASITICS="fault case, u_slice2 with one net" \
	  FLAT_SLICE_SPEFS="u_slice0 $(FLAT_DRY)/mdc_slice/estimated.spef u_slice1 $(FLAT_DRY)/mdc_slice/estimated.spef \
	    u_slice2 $(FLAT_DRY)/one_net.spef u_slice3 $(FLAT_DRY)/mdc_slice/estimated.spef" \
	  $(FLAT_RUN) SS $(FLAT_DRY)/fault_one_net func || status=$$?; test "$${status:-0}" -eq 2
	grep -q "loaded nets lack parasitics" $(FLAT_DRY)/fault_one_net/SS/func/summary.txt
	$(FLAT_DRY_INPUTS) FLAT_PARASITICS="fault case, u_slice2 SPEF missing" \
	  FLAT_SLICE_SPEFS="u_slice0 $(FLAT_DRY)/mdc_slice/estimated.spef u_slice1 $(FLAT_DRY)/mdc_slice/estimated.spef \
	    u_slice2 $(FLAT_DRY)/missing.spef u_slice3 $(FLAT_DRY)/mdc_slice/estimated.spef" \
	  $(FLAT_RUN) SS $(FLAT_DRY)/fault_missing func || status=$$?; test "$${status:-0}" -eq 2
	grep -q "missing file .*missing.spef" $(FLAT_DRY)/fault_missing/SS/func/summary.txt
	sed 's/fwb_buf\[\*\]/fwb_buffer[*]/' flow/mdc_top/constraints/mdc_top.sdc > $(FLAT_DRY)/renamed_pin.sdc
	$(FLAT_DRY_INPUTS) FLAT_PARASITICS="fault case, case analysis on a missing pin" \
	  FLAT_SDC_FUNC=$(FLAT_DRY)/renamed_pin.sdc \
	  $(FLAT_RUN) SS $(FLAT_DRY)/fault_sdc func || status=$$?; test "$${status:-0}" -eq 2
	grep -q "ERROR SDC: Warning" $(FLAT_DRY)/fault_sdc/SS/func/summary.txt

# ---------------------------------------------------------------- known risks
# Slack of the response crossing, the fill and writeback paths, the
# read-modify-write loop, the hazard check and the top's input ports, in
# functional mode on the routed levels. The report exits 0 whatever the
# slack.
risk-paths: risk-paths-ss risk-paths-ff

risk-paths-ss:
	$(FLAT_RISK_RUN) SS $(FLAT_RISK)

risk-paths-ff:
	$(FLAT_RISK_RUN) FF $(FLAT_RISK)

# The first run gives the S6 register a name that the netlist does not
# have, as after a rename in the RTL. The second names E5 for E4, so that
# the leg from E4 to E5 has cells at both ends but no path between them.
# Each must stop with exit 2.
risk-paths-fault:
	FLAT_RISK_RENAME="u_update.s6_data u_update.s6_merged" \
	  $(FLAT_RISK_RUN) FF $(FLAT_RISK)/fault_renamed || status=$$?; test "$${status:-0}" -eq 2
	grep -q "ERROR pattern u_slice\*/u_update.s6_merged\* matches no cell" $(FLAT_RISK)/fault_renamed/FF.txt
	FLAT_RISK_RENAME="u_response.e4_ u_response.e5_" \
	  $(FLAT_RISK_RUN) FF $(FLAT_RISK)/fault_no_path || status=$$?; test "$${status:-0}" -eq 2
	grep -q "ERROR response, E4 to E5: no timed path" $(FLAT_RISK)/fault_no_path/FF.txt
