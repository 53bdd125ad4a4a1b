# ============================================================================
# register_latency.tcl : clock arrival at a block's own registers
# ============================================================================
# The mean, least and greatest rising arrival of the clock at the clock pins
# of the block's flip-flops, as timed in the session (propagated clocks,
# source latency 0), written as one line of keys and values in ps.
proc write_register_latency {file_name clock_name} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ *DF*"] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 975 "no register clock pin with an arrival of $clock_name"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set handle [open $file_name w]
  puts $handle [format "clock %s registers %d mean_ps %.1f min_ps %.1f max_ps %.1f" $clock_name [llength $arrivals] \
    $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  close $handle
  utl::info FLW 976 "register clock arrival of $clock_name: [llength $arrivals] pins, mean [format %.1f $mean] ps"
  return $mean
}
