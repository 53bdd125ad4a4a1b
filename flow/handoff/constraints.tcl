# ============================================================================
# constraints.tcl : resolved constraints of one mode and corner
# ============================================================================
source [file join [file dirname [info script]] load.tcl]

# ---------------------------------------------------------------- constraints
# The slice holds scan off only when the mode is named, as sign-off does.
# Port delays are set against the registers' mean clock arrival, which the
# helper that the SDC sources finds only with the tree marked as built.
set mode $::env(HANDOFF_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# ---------------------------------------------------------------- resolved copy
# The helper's choices are written out as plain -reference_pin options.
# Times stay in ps and loads in fF, the units of the kit's Liberty.
set target $::env(HANDOFF_TARGET)
write_sdc -no_timestamp $target.part
set resolved [open $target.part]
set text [read $resolved]
close $resolved
if {[regexp {at_mean_arrival|/opt/signoff} $text]} {
  utl::error FLW 981 "$target still names the sign-off helper"
}
set written [open $target w]
puts $written "set_units -time ps -capacitance fF"
puts -nonewline $written $text
close $written
file delete $target.part

# Worst slack for the log
report_worst_slack -max
report_worst_slack -min

# ---------------------------------------------------------------- slice budgets
if {[info exists ::env(HANDOFF_BUDGETS)]} {
  source $::env(HANDOFF_SLICE_BUDGET_SCRIPT)

  # Budget set of the slice's constraints
  set slice_sdc [open $::env(HANDOFF_SLICE_SDC)]
  set slice_text [read $slice_sdc]
  close $slice_sdc
  foreach {name pattern} {
    input_budget  {set input_budget\s+(\S+)}
    output_budget {set output_budget\s+(\S+)}
    driver        {set_driving_cell -lib_cell (\S+)}
    load          {set_load (\S+) \[all_outputs\]}
  } {
    if {![regexp $pattern $slice_text -> budget($name)]} {
      utl::error FLW 982 "no $name in $::env(HANDOFF_SLICE_SDC)"
    }
  }

  # Budget and top side
  set budgets [open $::env(HANDOFF_BUDGETS) w]
  puts $budgets "mdc_slice port budgets, one set for all four placements"
  puts $budgets ""
  puts $budgets "Functional mode, clk period $period ps, against the mean clock arrival at the slice's registers:"
  puts $budgets [format "  %-24s %s ps" "input delay, max" $budget(input_budget)]
  puts $budgets [format "  %-24s %s ps" "output delay, max" $budget(output_budget)]
  puts $budgets [format "  %-24s %s ps" "input and output, min" 0]
  puts $budgets [format "  %-24s %s" "input driver" $budget(driver)]
  puts $budgets [format "  %-24s %s fF" "output load" $budget(load)]
  puts $budgets ""
  puts $budgets "Top side measured on [file tail $::env(HANDOFF_ODB)] at $corner with extracted parasitics, the worst"
  puts $budgets "of u_slice0 to u_slice3. An input's top side is its arrival at the slice pin and an output's"
  puts $budgets "is the time from the slice pin to the capturing register, setup included, both from the"
  puts $budgets "clock edge at the top's clk port. The mean clk arrival at the top's registers is"
  puts $budgets "[format %.1f [mean_clock_arrival clk]] ps."
  puts $budgets ""
  puts $budgets [format "%-8s %-9s %10s %10s  %s" group direction top_ps slice_ps "worst at"]
  foreach key [lsort [array names top_side]] {
    lassign $key group direction
    lassign $top_side($key) side slice port
    puts $budgets [format "%-8s %-9s %10.1f %10.1f  %s/%s" $group $direction $side \
      [expr {$period - $uncertainty - $side}] $slice $port]
  }
  close $budgets
}
