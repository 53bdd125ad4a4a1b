# ============================================================================
# global_route_post.tcl : slew repair on final wires, then fill hold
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

# ---------------------------------------------------------------- fill hold
source [file join [file dirname [info script]] fill_hold.tcl]
