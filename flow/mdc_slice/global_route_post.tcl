# ============================================================================
# global_route_post.tcl : slew repair on final wires, port paths repaired
#                         with a margin for the budget reference, fill hold
# ============================================================================

# ---------------------------------------------------------------- slew repair
# The stage repairs slew before its setup repair, whose resizing and
# reroutes leave nets over the aim again. On run a24's global-route
# database 33 nets read over it (probe p30), among them a NAND2x1 with its
# only load 49.5 um away at 270 ps, which the router's detour took to
# 357 ps at SS against the 320 ps limit. They are repaired once more here,
# ahead of the fill inputs' delay cells.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing

# ---------------------------------------------------------------- budget reference
# The port budgets count from the mean clock arrival at the slice's
# registers. The SDC names the register nearest that mean as the reference
# when the tree stage reads it, on estimated wires, and the stages after
# it keep that register; sign-off chooses again on the routed slice. On
# run a25's routed slice the flow's register was clocked 19.4 ps before
# the mean at SS (probe p31), so the flow read every input path 19 ps
# better than sign-off did: fill_data[103] met setup by 18.5 ps in the
# flow and missed by 2.6 ps at sign-off, and a writeback output kept
# 0.0 ps of hold at FF. The global-route wires do not tell the distance:
# on a25's global-route database they put the register 12.1 ps after the
# mean. So this last repair before the route keeps a margin on every port
# path for a reference that may lie either way of the mean: the budgets
# are set again on the same register 20 ps tighter on both sides (an
# input's maximum later and its minimum earlier, an output's maximum
# larger and its minimum smaller), and setup and hold are repaired again.
# OpenSTA can't move a delay to another reference pin (the sign-off helper
# refuses it), so the register stays. The stage's SDC carries the tighter
# budgets on to the route and the flow's final report.
set budget_margin 20.0
set project_root [file normalize [file join [file dirname [info script]] .. ..]]
source $project_root/flow/mdc_slice/constraints/budgets.tcl

set sdc_file [open $::env(RESULTS_DIR)/4_cts.sdc]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $sdc_file]]]
close $sdc_file
if {[llength $references] != 1} {
  utl::error FLW 927 "expected one budget reference pin in 4_cts.sdc, found [llength $references]"
}
regexp {\{([^\}]*)\}} [lindex $references 0] -> reference_name
apply_port_budgets [port_budgets $project_root/signoff/mdc_slice.budgets.toml func] \
  [list -clock clk -reference_pin [get_pins $reference_name]] \
  [dict create input_max $budget_margin input_min [expr {-$budget_margin}] \
               output_max $budget_margin output_min [expr {-$budget_margin}]]
utl::info FLW 928 "port budgets $budget_margin ps tighter on both sides, from $reference_name"

repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_budget_repair.rpt
estimate_parasitics -global_routing

# ---------------------------------------------------------------- fill hold
source [file join [file dirname [info script]] fill_hold.tcl]
