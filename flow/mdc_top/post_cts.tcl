# ============================================================================
# post_cts.tcl : join the tree, then repair against the built tree
# ============================================================================
# Port delays follow the mean clock arrival, so clock_join.tcl reads the
# SDC again once the tree exists.
source [file join [file dirname [info script]] clock_join.tcl]

# The clock buffers that clock_join.tcl adds stand at their wanted places,
# over other cells. They are legalized before any repair, which would
# otherwise time a tree that the last legalization moves: in trial t05b,
# hold at FF read 34 ps worse on the legalized tree than the repair had
# left it.
detailed_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- test trees
source [file join [file dirname [info script]] test_tree.tcl]

# The case analysis on the test ports is lifted for the slew repair too,
# so that it buffers long branch nets of the new trees.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -verbose

# The platform bars the HB delay cells with every other *xp* cell. They are
# freed for hold repair alone, which needs delay rather than drive.
# Hold cells keep off paths within the flow's setup margin: with no margin,
# run a15's tree stage put two HB4xp67 on east_rdata_data[66], 306 ps at SS
# on a path short of setup, where the routed base still had 130 ps of hold
# at FF with them (probes p11 and p18). What this leaves short of hold goes
# to the ECO.
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin 15 -verbose
source [file join [file dirname [info script]] .. common mend_hold.tcl]
::mend_hold HB4xp67_ASAP7_75t_R 15.0
set_dont_use [get_lib_cells HB*]
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- tree report
# Latency and skew include the slices' own insertion delay.
set report $::env(REPORTS_DIR)/4_clock_tree.rpt
report_clock_latency -include_internal_latency -digits 1 > $report
report_clock_skew -include_internal_latency -digits 1 >> $report
foreach pin [get_pins {u_slice*/clk */wclk}] {
  puts [format "%-50s %7.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
