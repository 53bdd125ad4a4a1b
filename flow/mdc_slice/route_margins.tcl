# ============================================================================
# route_margins.tcl : repair margins of the global-route stage
# ============================================================================

# This is the last repair before detailed routing, whose coupling the
# estimates lack. With the margins of the earlier stages (20 ps, 20%, 10 ps)
# the routed slice missed setup by 3 ps on the scan enable tree, had 61 pins
# over the 320 ps slew limit, the worst at 420 ps on long control nets, and
# kept 5 ps of hold at the fast corner, about what flat timing at the top
# takes away.
set ::env(SETUP_SLACK_MARGIN) 40
set ::env(SLEW_MARGIN)        50
set ::env(HOLD_SLACK_MARGIN)  15
