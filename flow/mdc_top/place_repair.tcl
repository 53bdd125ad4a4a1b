# ============================================================================
# place_repair.tcl : slew and setup repair after detailed placement
# ============================================================================

proc report_setup {label} {
  puts "place_repair: $label"
  report_worst_slack -max -digits 3
  report_tns -digits 1
  puts "place_repair: [sta::endpoint_violation_count max] failing setup endpoints,\
    [sta::network_leaf_instance_count] instances"
}

estimate_parasitics -placement
report_setup "before repair"

# The functional constraints hold scan_en and test_mode by case analysis,
# so the floorplan's buffer_ports skipped both and repair_design left scan_en
# on the port with 14,845 loads. Both are released, given input buffers and
# repaired, then held again.
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_setup "after repair_design"

repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -skip_last_gasp
report_setup "after repair_timing"

detailed_placement
optimize_mirroring
utl::info FLW 991 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_setup "after legalization"

report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 3 \
  > $::env(REPORTS_DIR)/3_5_place_repaired_paths.rpt
