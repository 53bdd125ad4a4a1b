# ============================================================================
# port_timing.tcl : arrivals and slacks around the slice pins
# ============================================================================
# The caller defines give_up and has the design timed with CRPR off, so
# that a required time is slack plus arrival at any pin.

proc connected_pins {pin} {
  set found {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

proc pin_row {slice port role pin} {
  set fields [list $slice $port $role [get_full_name $pin]]
  foreach name {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    set value [get_property $pin $name]
    if {![string is double -strict $value]} { set value NA }
    lappend fields $value
  }
  return [join $fields "\t"]
}

# One row for every leaf pin on the net of each slice pin. With the
# slices' netlists in place the slice pin is hierarchical and its own
# loads or driver are inner pins. With the model in place it is a leaf
# pin of its own, the model pin.
proc write_port_timing {file_name slices} {
  set handle [open $file_name w]
  puts $handle [join {slice port role pin arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                      slack_max_rise slack_max_fall slack_min_rise slack_min_fall} "\t"]
  set rows 0
  foreach slice $slices {
    set pins [get_pins -quiet $slice/*]
    if {$pins eq ""} { give_up "no pins on $slice" }
    foreach hier $pins {
      set name [string range [get_full_name $hier] [string length $slice/] end]

      # The model lists the supply pins, the slice's netlist does not
      if {$name in {VDD VSS}} continue
      set port "[get_property $hier direction]:$name"
      if {[$hier is_leaf]} {
        puts $handle [pin_row $slice $port model_pin $hier]
        incr rows
      }
      foreach pin [connected_pins $hier] {
        if {![$pin is_leaf] || [get_full_name $pin] eq [get_full_name $hier]} continue
        set side [expr {[string match "$slice/*" [get_full_name $pin]] && ![$hier is_leaf] ? "inner" : "outer"}]
        if {[$pin is_driver]} {
          set role ${side}_driver
        } elseif {[$pin is_load]} {
          set role ${side}_load
        } else {
          continue
        }
        puts $handle [pin_row $slice $port $role $pin]
        incr rows
      }
    }
  }
  close $handle
  return $rows
}
