# ============================================================================
# slice_budgets.tcl : top-side delay at every slice port group
# ============================================================================
# Run in a session that holds a placed or routed top with its constraints.
# For a slice input the top side is the arrival at the slice pin, and for a
# slice output it is the time from the pin to the capturing register,
# setup included. The abstract's own pin timing is left out of both.

set period      1111.0
set uncertainty 30.0
set groups {
  lkp_    lkp
  res_    res
  inst_   inst
  open_ok open_ok
  fwb_    fwb
  wb_     wb
  fill_   fill
  flush_  flush
  idle    idle
  empty   empty
  scan_   scan
  test_   scan
  rst_n   reset
}

proc port_group {name} {
  global groups
  foreach {prefix group} $groups {
    if {[string match ${prefix}* $name]} {
      return $group
    }
  }
  return other
}

proc worst_arrival {pin} {
  set worst ""
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && [string is double $value] && ($worst eq "" || $value > $worst)} {
      set worst $value
    }
  }
  return $worst
}

# ---------------------------------------------------------------- measure
array unset top_side
foreach cell [get_cells u_slice*] {
  set slice [get_full_name $cell]
  foreach pin [get_pins -of_objects $cell] {
    set port [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$port in {clk VDD VSS}} {
      continue
    }
    set arrival [worst_arrival $pin]
    set slack [get_property $pin slack_max]
    if {$arrival eq "" || $slack eq "" || ![string is double $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$direction eq "input"} {
      set side $arrival
    } else {
      set side [expr {$period - $uncertainty - $arrival - $slack}]
    }
    set key "[port_group $port] $direction"
    if {![info exists top_side($key)] || $side > [lindex $top_side($key) 0]} {
      set top_side($key) [list $side $slice $port]
    }
  }
}

# ---------------------------------------------------------------- table
puts [format "%-8s %-7s %10s %10s  %s" group dir top_ps slice_ps "worst at"]
foreach key [lsort [array names top_side]] {
  lassign $key group direction
  lassign $top_side($key) side slice port
  puts [format "%-8s %-7s %10.1f %10.1f  %s/%s" $group $direction $side \
    [expr {$period - $uncertainty - $side}] $slice $port]
}
