# ============================================================================
# mend_hold.tcl : delay cells on hold endpoints that repair left
# ============================================================================
# repair_timing -hold stops (RSZ-0064) on the input-port paths into the west
# request stores of the top, and insert_buffer -load_pins crashes in this
# OpenROAD. Each endpoint that still fails hold, and has the setup slack to
# spare, gets a chain of delay cells ahead of its pin, enough for its slack
# at the given delay a cell and four at most, placed on its flop and
# legalized later.
proc ::mend_hold {cell_name cell_delay} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell_name]
  set failing {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
    lappend failing [list [get_property $path endpoint] [get_property $path slack]]
  }

  # Path objects go stale once another query updates timing, so they are
  # read out before the setup slack of each pin is asked for.
  set endpoints {}
  foreach entry $failing {
    lassign $entry pin hold_slack
    if {[get_property $pin is_port]} {
      continue
    }
    if {[catch {get_property $pin slack_max} setup_slack]} {
      set setup_slack ""
    }
    if {[string is double -strict $setup_slack] && $setup_slack < 100.0} {
      continue
    }
    set cells [expr {min(4, int(ceil((10.0 - $hold_slack) / $cell_delay)))}]
    lappend endpoints [list [sta::sta_to_db_pin $pin] $cells]
  }

  set added 0
  foreach endpoint $endpoints {
    lassign $endpoint iterm cells
    incr added [::delay_chain $iterm $cells $master hold_mend_ $added]
  }
  utl::info FLW 983 "mend_hold: $added delay cells on [llength $endpoints] hold endpoints"
  return $added
}

# A chain of cells of the given master ahead of one input pin, named from
# prefix and first on, placed on the pin's cell and legalized later.
proc ::delay_chain {iterm cells master prefix first} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  $iterm disconnect
  for {set index 0} {$index < $cells} {incr index} {
    set name "$prefix[expr {$first + $index}]"
    set cell [odb::dbInst_create $block $master $name]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_net"]
    [$cell findITerm Y] connect $net
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
  }
  $iterm connect $net
  return $cells
}
