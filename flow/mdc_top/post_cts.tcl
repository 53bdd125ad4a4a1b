# ============================================================================
# post_cts.tcl : join the tree, then repair against the built tree
# ============================================================================
# Port delays follow the mean clock arrival, so clock_join.tcl reads the
# SDC again once the tree exists.
source [file join [file dirname [info script]] clock_join.tcl]

estimate_parasitics -placement
repair_timing_helper -hold_margin 15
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
