# ============================================================================
# eco_route.tcl : repair of the routed block with extracted parasitics
# ============================================================================
# Sourced as PRE_FILLCELL_TCL, in a session of its own on the routed
# database. The estimates of the global-route stage lack coupling and the
# router's detours: on the slice of run s03 one AO21x1 net reached 449 ps of
# slew against 320 ps, and on the top of run t03 hold was missed by 58 ps
# once routed. Here the routed wires are extracted, slew, capacitance, setup
# and hold are repaired on them, the new and moved cells are legalized, and
# only the nets whose pins changed are routed again. Run s04 ran this at
# the end of the detailed-route session, and that second detailed_route in
# one session left the database without the router's patch wires (7,477
# M2 minimum-area markers at sign-off), so it now runs in the fill stage's
# session and does nothing when sourced anywhere else.
#
# Margins (ps and percent) come from the block's config:
#   ECO_SLEW_MARGIN, ECO_SETUP_MARGIN, ECO_HOLD_MARGIN
# Hold repair may use the HB delay cells, which the platform bars.
# ECO_FREE_PORTS names ports that the flow's SDC holds constant; the hold is
# lifted while slew is repaired, so that their trees are repaired too.
# The hook runs in a procedure of the flow, so its own procedures and the
# values they share live in the global namespace.
if {![info exists ::env(PRE_FILLCELL_TCL)] || [file tail $::env(PRE_FILLCELL_TCL)] ne [file tail [info script]]} {
  utl::info FLW 986 "eco_route: runs as the fill stage's hook only"
  return
}
set_propagated_clock [all_clocks]

proc ::eco_report {label} {
  puts "eco_route: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "eco_route: [sta::endpoint_violation_count max] setup and\
    [sta::endpoint_violation_count min] hold endpoints failing,\
    [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance pins over"
}

# A net is routed again when a pin joins or leaves it, or when a cell on it
# is resized or moved by legalization.
proc ::eco_net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@[$inst getLocation]/[$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc ::eco_extract {} {
  set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

foreach name {ECO_SLEW_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN} {
  if {![info exists ::env($name)]} {
    utl::error FLW 980 "eco_route: $name is not set"
  }
}

# ---------------------------------------------------------------- parasitics
define_process_corner -ext_model_index 0 X
::eco_extract
::eco_report "routed, before repair"

# ---------------------------------------------------------------- repair
# The fill stage's session has no routing layers set.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set ::eco_before [::eco_net_signatures]

set ::eco_free_ports {}
if {[info exists ::env(ECO_FREE_PORTS)]} {
  set ::eco_free_ports [get_ports $::env(ECO_FREE_PORTS)]
  unset_case_analysis $::eco_free_ports
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
if {[llength $::eco_free_ports]} {
  set_case_analysis 0 $::eco_free_ports
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
source [file join [file dirname [info script]] mend_hold.tcl]
if {[catch {::mend_hold HB4xp67_ASAP7_75t_R 15.0} message]} {
  utl::warn FLW 985 "eco_route: mend_hold stopped: $message"
}
set_dont_use [get_lib_cells HB*]
detailed_placement
check_placement -verbose

set ::eco_changed 0
set ::eco_block [ord::get_db_block]
dict for {name pins} [::eco_net_signatures] {
  if {![dict exists $::eco_before $name] || [dict get $::eco_before $name] ne $pins} {
    set net [$::eco_block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr ::eco_changed
  }
}
utl::info FLW 981 "eco_route: $::eco_changed nets to route again"

# ---------------------------------------------------------------- route
global_route -end_incremental
if {$::eco_changed > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1
}

::eco_extract
::eco_report "after repair"
