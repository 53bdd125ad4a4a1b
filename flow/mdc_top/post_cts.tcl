# ============================================================================
# post_cts.tcl : port budgets against the built tree, then repair
# ============================================================================
# Port delays follow the mean clock arrival, so the SDC is read again once
# the tree exists.
set ::clock_tree_built 1
read_sdc $::env(MDC_TOP_SDC)
repair_timing_helper
detailed_placement
