# ============================================================================
# config.mk : OpenROAD flow settings of mdc_top
# ============================================================================
MDC_ROOT      ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
MDC_TOP_BUILD ?= $(MDC_ROOT)/build/mdc_top
MDC_TOP_FLOW   = $(MDC_ROOT)/flow/mdc_top

export DESIGN_NAME     = mdc_top
export DESIGN_NICKNAME = mdc_top
export PLATFORM        = asap7

# ---------------------------------------------------------------- sources
# The RTL list is the design description's, without the macros' models and
# without the slice's own modules (mdc_slice* and its SRAM wrappers), whose
# abstract stands in for them. Read with its parameter, the slice's RTL
# would not match the abstract's cell.
MDC_RTL_FILES ?= $(shell python3 -c "import json, os; print(' '.join(f for f in json.load(open('$(MDC_ROOT)/designs/mdc_top.json'))['files'] if '/models/' not in f and not os.path.basename(f).startswith(('mdc_slice', 'mdc_sram_'))))")
export VERILOG_FILES      = $(addprefix $(MDC_ROOT)/,$(MDC_RTL_FILES))
export SDC_FILE           = $(MDC_TOP_FLOW)/constraints/mdc_top.sdc
export MDC_TOP_SDC        = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang

# ---------------------------------------------------------------- macros
# The slice is a hardened block. Once its own run has written its LEF and
# its three Liberty views, the top reads those. Until then an abstract of
# the slice's placement (make_slice_abstract.tcl) stands in, from the build
# folder. The top is rebuilt from its first stage when the views change.
MDC_SLICE_RESULTS ?= $(MDC_ROOT)/build/mdc_slice/results/asap7/mdc_slice/base
MDC_SLICE_OWN      = $(addprefix $(MDC_SLICE_RESULTS)/,mdc_slice.lef mdc_slice_slow.lib mdc_slice_typ.lib mdc_slice_fast.lib)
export MDC_SLICE_VIEWS ?= $(if $(filter 4,$(words $(wildcard $(MDC_SLICE_OWN)))),$(MDC_SLICE_RESULTS),$(MDC_TOP_BUILD)/slice_abstract)
RF_NAME            = fakeregfile_128x64

MDC_TSENSOR_LEF ?= $(MDC_ROOT)/views/mdc_tsensor.lef

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(RF_NAME).lef \
                         $(MDC_TSENSOR_LEF) \
                         $(MDC_SLICE_VIEWS)/mdc_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(RF_NAME).lib \
                         $(MDC_ROOT)/views/mdc_tsensor_ss.lib \
                         $(MDC_SLICE_VIEWS)/mdc_slice_slow.lib

# The register files and the sensor have no layout. The slice's GDS is
# merged once its routed run has written one, and until then its cell is
# allowed to stay empty.
MDC_SLICE_GDS         ?= $(wildcard $(MDC_SLICE_RESULTS)/6_final.gds)
export ADDITIONAL_GDS  = $(MDC_SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*|mdc_tsensor$(if $(MDC_SLICE_GDS),,|mdc_slice)

# ---------------------------------------------------------------- corners
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/$(RF_NAME).lib \
                        $(MDC_ROOT)/views/mdc_tsensor_ff.lib \
                        $(MDC_SLICE_VIEWS)/mdc_slice_fast.lib
# The typical corner, which the ECO loads only when asked (eco.mk).
export TYP_LIB_FILES  = $(TC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/$(RF_NAME).lib \
                        $(MDC_ROOT)/views/mdc_tsensor_tt.lib \
                        $(MDC_SLICE_VIEWS)/mdc_slice_typ.lib

# Clock wires are estimated on M5, where the tree is routed.
export LAYER_PARASITICS_FILE = $(MDC_TOP_FLOW)/parasitics.tcl

# ---------------------------------------------------------------- synthesis
export ASAP7_USE_VT     = LVT RVT
export ADDER_MAP_FILE  :=
export ABC_AREA         = 0

# ---------------------------------------------------------------- floorplan
# Two 209.628 um slices with an 11.976 um channel between them take
# 431.232 um of the width, centred, which leaves 2.4 and 2.368 um at the
# west and east edges. Two 86.4 um slices and 2 um margins leave a 63.2 um
# spine up the die (Design Specification, sections 10.1 to 10.3). The core
# stays 1.08 um inside the die, so that the snapped ends of the M9 straps
# do too.
export DIE_AREA            = 0 0 436 240
export CORE_AREA           = 1.08 1.08 434.92 238.92
export POST_FLOORPLAN_TCL  = $(MDC_TOP_FLOW)/floorplan.tcl
export IO_CONSTRAINTS      = $(MDC_TOP_FLOW)/io.tcl
export IO_PLACER_H         = M4 M6
export IO_PLACER_V         = M5
export PDN_TCL             = $(MDC_TOP_FLOW)/pdn.tcl
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export RTLMP_ARGS          = -halo_width 1 -halo_height 1

# ---------------------------------------------------------------- placement
# The timing-driven placer only weights nets, and its resizer changes are
# undone (kept below an overflow of 0). Kept, its second rebuffering swapped
# some 5,000 buffers at an overflow of 0.19, and the placement diverged.
# Scan chains are stitched once the cells have places, and the placement is
# repaired for slew and setup after legalization.
# The spine holds its cells at about 36% of its rows. At a density of 0.65
# the outstanding table packed into one band south-east of the sensor, and
# the global router needed more than 24 extra iterations there after the
# tree stage (trial A); at 0.50 it routed in 10 with no overflow (trial D).
# Regions for the table, the east input and the E4 stage broke the global
# placer (a region's free area is taken net of every fixed cell of the core,
# so small regions read negative utilization) and hung the detailed placer.
export PLACE_DENSITY          = 0.50
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN      = 1
export GPL_KEEP_OVERFLOW      = 0
export PRE_GLOBAL_PLACE_TCL   = $(MDC_TOP_FLOW)/global_place_hold.tcl
export SCAN_CHAIN_PLAN        = clk {16 17 18 19} sensor_clk {20}
export POST_GLOBAL_PLACE_TCL  = $(MDC_TOP_FLOW)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL  = $(MDC_TOP_FLOW)/place_repair.tcl
# Every violating endpoint is repaired: run t04 repaired 30% at each
# stage and left 599 endpoints short at global route, and detailed
# routing then took 35 of them below zero by up to 113.6 ps at SS.
export TNS_END_PERCENT        = 100

# Detailed routing of run t03 took up to 110 ps of setup and pushed the
# slew of long control nets to the limit, so repair keeps margins. Run
# t04, repaired with a slew margin of 20%, ended with 49 pins up to 20%
# over the 320 ps limit at SS, on scan and port wires of up to 180 um.
export SETUP_SLACK_MARGIN     = 20
export SLEW_MARGIN            = 40

# ---------------------------------------------------------------- clock tree
# The slices and register files leave the tree builder and are joined to
# the tree afterwards. Port budgets follow the built tree, so timing is
# repaired in the hook after the constraints are read again. The tree's
# nets get no double-width rule: the 128 gated nets of the outstanding
# table cross one band of the spine, where the rule overflowed the global
# router by 190 tracks.
export PRE_CTS_TCL            = $(MDC_TOP_FLOW)/clock_split.tcl
export POST_CTS_TCL           = $(MDC_TOP_FLOW)/post_cts.tcl
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_max_diameter 40 \
                                -repair_clock_nets -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is repaired once, after the tree, with a 15 ps margin (post_cts.tcl).
# At global route the repair took a minute for every 35 of 3,061 endpoints,
# so the stage repairs setup alone: a margin far below zero leaves hold.
export HOLD_SLACK_MARGIN = -1000

# ---------------------------------------------------------------- routing
# The platform's repair at global route stays off. In run t05 its setup
# repair at 100% inserted 142 and resized 569 cells, and the global router's
# incremental pass after it ran for over 50 minutes without an end (t04, at
# 30%: 18 s). The hook checks the test trees on global-route parasitics and
# splits nets over the slew target (test_tree.tcl), then repairs setup on
# the same parasitics, which come within 3% of the routed load where the
# placement estimate falls 13% short (global_route_post.tcl). The ECO's
# incremental pass over 17,611 changed nets took 67 s in run a15.
export SKIP_INCREMENTAL_REPAIR = 1
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(MDC_TOP_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(MDC_TOP_FLOW)/global_route_post.tcl

# No repair runs after detailed routing: the routed database is not
# routed again here (runs/s04-slice-outline.rst, section 3).

# Rows are filled after routing with plain fillers only, because decap
# cells placed then can break spacing to the routed M1 and M2 wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
export SKIP_REPORT_METRICS = 1

# ---------------------------------------------------------------- final report
export PRE_FINAL_REPORT_TCL  = $(MDC_TOP_FLOW)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(MDC_ROOT)/flow/common/def_extensions.tcl

# ---------------------------------------------------------------- stage inputs
# A stage is rebuilt, with every stage after it, when one of its own hook
# scripts changes.
MDC_TOP_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base

$(MDC_TOP_RESULTS)/2_1_floorplan.odb: $(MDC_TOP_FLOW)/floorplan.tcl $(MDC_ROOT)/flow/mdc_slice/scan_swap.tcl
$(MDC_TOP_RESULTS)/3_3_place_gp.odb:  $(MDC_TOP_FLOW)/global_place_hold.tcl $(MDC_TOP_FLOW)/global_place_post.tcl $(MDC_ROOT)/flow/common/scan_stitch.tcl $(MDC_ROOT)/flow/common/netlist_walk.tcl
$(MDC_TOP_RESULTS)/3_5_place_dp.odb:  $(MDC_TOP_FLOW)/place_repair.tcl
$(MDC_TOP_RESULTS)/4_1_cts.odb:      $(MDC_TOP_FLOW)/clock_split.tcl $(MDC_TOP_FLOW)/clock_join.tcl $(MDC_TOP_FLOW)/post_cts.tcl $(MDC_ROOT)/flow/common/mend_hold.tcl $(MDC_ROOT)/flow/common/clock_net_split.tcl $(MDC_TOP_FLOW)/clock_rehang.tcl \
                                      $(MDC_ROOT)/flow/common/netlist_walk.tcl $(MDC_TOP_FLOW)/test_tree.tcl
$(MDC_TOP_RESULTS)/5_1_grt.odb:      $(MDC_TOP_FLOW)/test_tree.tcl $(MDC_TOP_FLOW)/global_route.tcl $(MDC_TOP_FLOW)/global_route_post.tcl
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base/6_report.log: $(MDC_ROOT)/flow/common/def_extensions.tcl \
                                     $(MDC_ROOT)/flow/common/def_extensions.py
