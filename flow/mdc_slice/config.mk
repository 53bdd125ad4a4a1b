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
# Every stage times the slow and the fast corner. The SRAM views are
# typical only and serve both.
export CORNER                = WC
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT          = LVT RVT SLVT
export LAYER_PARASITICS_FILE = $(SLICE_FLOW)/parasitics.tcl

# ---------------------------------------------------------------- synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =

# ---------------------------------------------------------------- floorplan
# Die and core of one slice, the same in all four placements at the top.
# Cells of 3,100 um2 and macros of 5,969 um2 (4 x 16.72 x 84 plus
# 4 x 14.63 x 6) need 17,440 um2 of core at 52%. A core of 205.848 x 84.24 um
# (17,341 um2, 52.3%) on the rows and sites, with 1.08 um margins, gives the
# die of 208 x 86.4 um. Scan flip-flops and taps bring it to 54%.
export DIE_AREA             = 0 0 208.008 86.4
export CORE_AREA            = 1.08 1.08 206.928 85.32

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

# ---------------------------------------------------------------- placement
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export POST_GLOBAL_PLACE_TCL  = $(SLICE_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(SLICE_FLOW)/check_placement.tcl

# ---------------------------------------------------------------- clock tree
# Port budgets follow the built tree, so timing is repaired in the hook
# after the constraints are read again.
export PRE_CTS_TCL            = $(SLICE_FLOW)/clock_split.tcl
export POST_CTS_TCL           = $(SLICE_FLOW)/clock_join.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_SDC              = $(SDC_FILE)

# ---------------------------------------------------------------- routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ---------------------------------------------------------------- stage inputs
# A stage is rebuilt, with every stage after it, when one of its own hook
# scripts changes.
SLICE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base

$(SLICE_RESULTS)/2_1_floorplan.odb:       $(SLICE_FLOW)/check_constraints.tcl $(SLICE_FLOW)/scan_swap.tcl
$(SLICE_RESULTS)/2_2_floorplan_macro.odb: $(SLICE_FLOW)/check_macros.tcl
$(SLICE_RESULTS)/2_4_floorplan_pdn.odb:   $(SLICE_FLOW)/check_power.tcl
$(SLICE_RESULTS)/3_3_place_gp.odb:        $(SLICE_FLOW)/scan_stitch.tcl
$(SLICE_RESULTS)/3_5_place_dp.odb:        $(SLICE_FLOW)/check_placement.tcl
