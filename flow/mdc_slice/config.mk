# ============================================================================
# config.mk : flow settings of the cache slice
# ============================================================================

export DESIGN_NAME     = mdc_slice
export DESIGN_NICKNAME = mdc_slice
export PLATFORM        = asap7

SLICE_FLOW = flow/mdc_slice

# ---------------------------------------------------------------- design
export VERILOG_FILES   = rtl/mdc_pkg.sv \
                         $(sort $(wildcard rtl/mdc_slice*.sv)) \
                         $(sort $(wildcard rtl/mdc_sram_*.sv)) \
                         rtl/mdc_clock_gate.sv
export SDC_FILE        = $(SLICE_FLOW)/constraints/mdc_slice.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# ---------------------------------------------------------------- corners
# Every stage times the slow and the fast corner. The typical corner serves
# only the views for the top. The SRAM views are typical only and serve all.
export CORNER                = WC
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYP_LIB_FILES         = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT          = LVT RVT SLVT
export LAYER_PARASITICS_FILE = $(SLICE_FLOW)/parasitics.tcl

# ---------------------------------------------------------------- synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =

# ---------------------------------------------------------------- floorplan
# Die and core of one slice, the same in all four placements at the top,
# derived at RTL freeze from the routed slice of run s03 (Design
# Specification, section 10.2): 9,086 um2 of macros, cells and taps at 52%
# is 17,473 um2, or 207.468 um (3,842 sites) over the 84.24 um of rows that
# the data macros span. Margins of 1.08 um make the die 209.628 x 86.4 um.
export DIE_AREA             = 0 0 209.628 86.4
export CORE_AREA            = 1.08 1.08 208.548 85.32

export PRE_FLOORPLAN_TCL    = $(SLICE_FLOW)/check_constraints.tcl
export FOOTPRINT_TCL        = $(SLICE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(SLICE_FLOW)/scan_swap.tcl

# The floorplan script places and fixes the macros. The macro placer must
# see no halo, or it rejects the full-height data macros before it skips them.
export MACRO_PLACE_HALO     = 0 0
export POST_MACRO_PLACE_TCL = $(SLICE_FLOW)/check_macros.tcl
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 0.54

export PDN_TCL              = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL         = $(SLICE_FLOW)/check_power.tcl

# ---------------------------------------------------------------- repair
# Detailed routing cost the scan enable tree 16 ps and pushed 19 pins past
# the 320 ps slew limit at the slow corner, so the repairs keep margins. The
# global-route stage raises them (route_margins.tcl).
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN        = 20

# ---------------------------------------------------------------- placement
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export SCAN_CHAIN_PLAN        = clk {0 1 2 3}
export POST_GLOBAL_PLACE_TCL  = flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(SLICE_FLOW)/check_placement.tcl

# ---------------------------------------------------------------- clock tree
# Port budgets follow the built tree, so timing is repaired in the hook
# after the constraints are read again.
# The tree is built of BUFx12 alone and priced on M5 (parasitics.tcl). Seen
# as obstructions, the data macros pushed the branch buffers of the west
# column to their east edge, and its flops lagged the mean by 40 ps at the
# fast corner. Without them every register stays within 30 ps of the mean
# at both corners. The hold margin covers the few picoseconds that flat
# timing at the top reads worse than the slice alone. Sinks cluster within
# 40 um: in run s04 one leaf of the writeback's gated clock spanned 56 um
# and five of its pins reached 123 ps of slew at TT, against 60 ps.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_max_diameter 40 \
                                -repair_clock_nets -buf_list $(CTS_BUF_LIST) -no_obstruction_aware
# Hold is repaired 25 ps past zero. The port budgets ask for 10 ps at the
# routed slice, and the ports' hold paths lost 5 to 15 ps between the
# repair and the route in trials a16 and a17; a18 kept 11.9 ps or more on
# every minimum row but the fill inputs' (8.5 ps at FF).
export HOLD_SLACK_MARGIN      = 25
export PRE_CTS_TCL            = $(SLICE_FLOW)/clock_split.tcl
export POST_CTS_TCL           = $(SLICE_FLOW)/clock_join.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_SDC              = $(SDC_FILE)

# ---------------------------------------------------------------- routing
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export PRE_GLOBAL_ROUTE_TCL  = $(SLICE_FLOW)/route_margins.tcl
# Slew repaired again on the stage's final wires, then delay cells on the
# fill inputs' hold paths.
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/global_route_post.tcl

# No repair runs after detailed routing: the routed database is not
# routed again here (runs/s04-slice-outline.rst, section 3), so the margins
# of the global-route stage must hold.

# ---------------------------------------------------------------- final
# KLayout streams a run of wire points as one path and drops a few
# nanometres where a tail has no extension (def_extensions.py).
export POST_FINAL_REPORT_TCL = flow/common/def_extensions.tcl

# ---------------------------------------------------------------- stage inputs
# A stage is rebuilt, with every stage after it, when one of its own hook
# scripts changes.
SLICE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base

# The flow reads the SDC once and keeps a copy with the budgets as numbers,
# so a change of the budget set starts the slice again from that copy.
$(SLICE_RESULTS)/1_synth.odb:             signoff/mdc_slice.budgets.toml $(SLICE_FLOW)/constraints/budgets.tcl
$(SLICE_RESULTS)/2_1_floorplan.odb:       $(SLICE_FLOW)/check_constraints.tcl $(SLICE_FLOW)/scan_swap.tcl \
                                          $(SLICE_FLOW)/floorplan.tcl
$(SLICE_RESULTS)/2_2_floorplan_macro.odb: $(SLICE_FLOW)/check_macros.tcl
$(SLICE_RESULTS)/2_4_floorplan_pdn.odb:   $(SLICE_FLOW)/check_power.tcl $(SLICE_FLOW)/pdn.tcl
$(SLICE_RESULTS)/3_3_place_gp.odb:        flow/common/scan_stitch.tcl flow/common/netlist_walk.tcl
$(SLICE_RESULTS)/3_5_place_dp.odb:        $(SLICE_FLOW)/check_placement.tcl
$(SLICE_RESULTS)/4_1_cts.odb:             $(SLICE_FLOW)/clock_split.tcl $(SLICE_FLOW)/clock_join.tcl flow/common/clock_net_split.tcl \
                                          flow/common/netlist_walk.tcl
$(SLICE_RESULTS)/5_1_grt.odb:             $(SLICE_FLOW)/route_margins.tcl $(SLICE_FLOW)/global_route_post.tcl $(SLICE_FLOW)/fill_hold.tcl $(SLICE_FLOW)/port_hold.tcl \
                                          flow/common/mend_hold.tcl
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base/6_report.log: flow/common/def_extensions.tcl flow/common/def_extensions.py
