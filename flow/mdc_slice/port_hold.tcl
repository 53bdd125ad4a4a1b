# ============================================================================
# port_hold.tcl : delay cells on the hold paths of a port group
# ============================================================================
# The fill inputs' hold paths have the least delay of their own of any
# input group, and the flow's hold repairs leave them 14 to 15 ps past zero
# at the global-route stage and 8.5 ps at sign-off (run a18), against the
# 10 ps that the budget check asks of the slice's side. Each endpoint of the
# group that is inside the hold target, and has the setup slack to spare,
# gets one more cell ahead of its pin, for the given number of passes. The
# cells stand on their flops and are legalized by the caller.
source [file join [file dirname [info script]] .. common mend_hold.tcl]

proc ::pad_port_hold {ports cell_name hold_target setup_floor passes parasitics} {
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} {
    utl::error FLW 947 "pad_port_hold: no master $cell_name"
  }
  set added 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    if {$pass > 0} {
      estimate_parasitics $parasitics
    }
    # Path objects go stale once another query updates timing, so the
    # endpoints are read out first.
    set endpoints {}
    foreach path [find_timing_paths -from $ports -path_delay min -slack_max $hold_target \
                    -group_path_count 5000 -endpoint_path_count 1] {
      lappend endpoints [get_property $path endpoint]
    }
    set chosen {}
    set short 0
    foreach pin $endpoints {
      if {[get_property $pin is_port]} {
        continue
      }
      set setup_slack [get_property $pin slack_max]
      if {![string is double -strict $setup_slack] || $setup_slack < $setup_floor} {
        incr short
        continue
      }
      lappend chosen [sta::sta_to_db_pin $pin]
    }
    utl::info FLW 948 "pad_port_hold pass $pass: [llength $endpoints] endpoints inside $hold_target ps,\
      [llength $chosen] padded, $short without $setup_floor ps of setup slack"
    if {![llength $chosen]} {
      break
    }
    foreach iterm $chosen {
      incr added [::delay_chain $iterm 1 $master port_hold_ $added]
    }
  }
  utl::info FLW 949 "pad_port_hold: $added cells of $cell_name"
  return $added
}
