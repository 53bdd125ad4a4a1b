# ============================================================================
# fill_hold.tcl : delay cells on the fill inputs' hold paths after the
#                 global-route stage's repairs
# ============================================================================
# A first attempt put these cells on at the tree stage (run a19): the
# global-route stage's setup repair then resized the fill paths' cells,
# their hold came back where it was and their setup lost 32 ps. Here they
# go on after that repair, which is the last: one BUFx2 (about 13 ps at FF
# and 50 ps at SS) on each fill endpoint inside 25 ps of hold on the
# global-route parasitics with 60 ps of setup slack or more, so that about
# 10 ps of setup stay. On a18's global-route stage the fill data paths
# read 14.4 ps of hold at FF and 61.1 ps of setup at SS at worst (probe
# p22). The guides are written again for the changed nets.
# The flow sources this file inside a procedure.
source [file join [file dirname [info script]] port_hold.tcl]

global_route -start_incremental
::pad_port_hold [get_ports fill_*] BUFx2_ASAP7_75t_R 25.0 60.0 1 -global_routing
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_fill_hold.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
