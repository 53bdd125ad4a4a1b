# ============================================================================
# global_route_post.tcl : test trees, then setup on global-route wires
# ============================================================================
# ---------------------------------------------------------------- setup repair
# The tree stage repairs every endpoint on placement estimates, and those
# price a long net below its route. On run a15's base the nets of the
# failing paths carried 14% more load once routed than the tree stage had
# estimated, the nets of long-wire buffers up to 1.7 times as much, and
# paths left at +2 to +15 ps routed at -56 to -91 ps (probes p11 and p12).
# The global router's parasitics came within 3% of the routed load on the
# same nets (probe p14), so setup is repaired once more on them, with the
# margin of the flow. Buffers are kept: a removed buffer joins two nets,
# for which the incremental router then finds no route (GRT-0703).
proc report_route_setup {label} {
  puts "global_route_post: $label"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  puts "global_route_post: [sta::endpoint_violation_count max] failing setup endpoints"
}

estimate_parasitics -global_routing
report_route_setup "before setup repair"

# Congestion is allowed for the rest of the stage. In run a24 the
# resizer's first reroute stopped on GRT-0232 with one track over in two
# cells of the outstanding table's band, which the full route before it
# had cleared (0 overflow). The overflow left after the repair is written
# out and logged at the end, and the detailed router clears a few tracks.
grt::set_allow_congestion 1

# The resizer reroutes the nets that it changes while it works on
# global-route parasitics, so the incremental route starts after it, as in
# the flow's own repair, and takes only the moves of the legalization. The
# repair comes before the test trees' incremental route: run t16 stopped
# in it (EST-0104) after that route, whether the next one started before
# the repair or after it.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup_repair.rpt
estimate_parasitics -global_routing
report_route_setup "after setup repair"

report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 \
  > $::env(REPORTS_DIR)/5_1_grt_repaired_paths.rpt

# ---------------------------------------------------------------- test trees
source [file join [file dirname [info script]] test_tree.tcl]

# ---------------------------------------------------------------- overflow left
set tracks 0
set cells 0
set report $::env(REPORTS_DIR)/congestion_post_setup_repair.rpt
if {[file exists $report]} {
  set handle [open $report]
  foreach {- over} [regexp -all -inline {overflow:(\d+)} [read $handle]] {
    incr tracks $over
    incr cells
  }
  close $handle
}
puts "global_route_post: overflow after the setup repair's route: $tracks tracks in $cells cells"
