# ============================================================================
# eco_hold.tcl : hold repair on the routed top, with extracted parasitics
# ============================================================================
# Run in the flow's environment (make mdc_top-eco). Reads 5_route.odb and
# writes it back with the new buffers routed and the rows filled again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

proc report_hold {label} {
  puts "eco_hold: $label"
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
  puts "eco_hold: [sta::endpoint_violation_count min] hold and\
    [sta::endpoint_violation_count max] setup endpoints failing"
}

# ---------------------------------------------------------------- parasitics
set spef $::env(RESULTS_DIR)/5_route_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_hold "before repair"

# ---------------------------------------------------------------- net signatures
# A net is rerouted when a pin joins or leaves it, or when a cell on it
# moves in legalization.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

remove_fillers
global_route -start_incremental
set before [net_signatures]

# ---------------------------------------------------------------- repair
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin 5 -setup_margin 0 -verbose
detailed_placement
check_placement -verbose

set changed 0
set block [ord::get_db_block]
dict for {name pins} [net_signatures] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
utl::info FLW 990 "$changed nets to route again"

# ---------------------------------------------------------------- route
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_hold "after repair"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
