# ============================================================================
# slice_budgets.tcl : routed slice against the top side it meets
# ============================================================================
set root    $::env(BUDGET_ROOT)
set corner  $::env(BUDGET_CORNER)
set out     $::env(BUDGET_OUT)
set sdc     $::env(BUDGET_SDC)
set budgets $::env(BUDGET_FILE)
file mkdir $out
set summary [open $out/summary.txt w]

proc note {text} {
  puts $::summary $text
  puts "budget: $text"
}

proc give_up {text} {
  note "ERROR $text"
  note "result ERROR"
  close $::summary
  exit 2
}

proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} { give_up "$script: $message" }
  return $text
}

proc need {path} {
  if {![file readable $path]} { give_up "missing file $path" }
  return $path
}

# ---------------------------------------------------------------- inputs
if {$corner ni {SS FF}} { give_up "corner $corner is neither SS nor FF" }
set netlist [need $::env(BUDGET_NETLIST)]
set spef    [need $::env(BUDGET_SPEF)]
need $sdc
need $budgets
note "corner $corner, parasitics $::env(BUDGET_PARASITICS)"
note "netlist $netlist"
note "spef $spef"
note "sdc $sdc"
note "top side $budgets"

# ---------------------------------------------------------------- top side
# The hand-off counts both directions from the clock edge at the top's clk
# port. An input's figure is its arrival at the slice pin, so against the
# registers' mean arrival its input delay is top_ps - mean. An output's
# figure is the pin-to-register time with setup less the capture clock's
# latency, so its output delay is top_ps + mean.
set file [open $budgets]
set text [read $file]
close $file
if {![regexp {An input's top side is its arrival at the slice pin} $text]
    || ![regexp {output's\s+is the time from the slice pin to the capturing register, setup included} $text]
    || ![regexp {both from the\s+clock edge at the top's clk port} $text]} {
  give_up "$budgets does not state the top side as arrival and pin-to-register time from the top's clk port"
}
if {![regexp {mean clk arrival at the top's registers is\s+(-?[0-9.]+) ps} $text -> mean]} {
  give_up "$budgets gives no mean clk arrival"
}
note "mean clk arrival at the top's registers $mean ps"

set top_side [dict create]
set in_table 0
foreach line [split $text "\n"] {
  if {[regexp {^group\s+direction\s+top_ps\s+slice_ps\s+worst at$} $line]} {
    set in_table 1
    continue
  }
  if {!$in_table || [string trim $line] eq ""} continue
  if {![regexp {^(\S+)\s+(input|output)\s+(-?[0-9]+\.?[0-9]*)\s+(-?[0-9]+\.?[0-9]*)\s+(\S+)$} $line -> group direction side slice_side worst]} {
    give_up "unparsed line in $budgets: $line"
  }
  if {[dict exists $top_side "$group $direction"]} { give_up "$group $direction given twice in $budgets" }
  dict set top_side "$group $direction" [list $side $worst]
}
if {!$in_table} { give_up "no table in $budgets" }

# ---------------------------------------------------------------- libraries
source $root/tests/flat_timing/libraries.tcl

# ---------------------------------------------------------------- netlist
set linked [capture {
  read_verilog $netlist
  link_design mdc_slice
}]
if {[regexp {Creating black box for (\S+)} $linked -> instance]} { give_up "no Liberty cell for $instance" }
note "leaf instances [sta::network_leaf_instance_count]"

# ---------------------------------------------------------------- parasitics
# The reader only warns of a net or pin that it cannot find.
proc read_parasitics {} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $::spef] 1]
  sta::set_path_divider $divider
  set read [capture {read_spef $::spef}]
  sta::set_path_divider /
  set warnings [regexp -all -line {^Warning} $read]
  if {$warnings} { give_up "read_spef $::spef: $warnings warnings, the first [lindex [split $read "\n"] 0]" }
}
read_parasitics

# ---------------------------------------------------------------- constraints
# Functional mode as sign-off reads it, with scan held off.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set here [pwd]
cd $root
set read [capture {source $sdc}]
cd $here
set report [open $out/sdc.log w]
puts -nonewline $report $read
close $report
foreach line [split $read "\n"] {
  if {[regexp {^(Warning|Error)} $line]} { give_up "SDC: $line" }
}
if {![info exists outside] || ![info exists input_budget] || ![info exists output_budget]} {
  give_up "$sdc sets no outside, input_budget or output_budget"
}
set position [lsearch $outside -reference_pin]
if {$position < 0} { give_up "the SDC's port delays have no reference pin, the clock is not propagated" }
set reference [get_full_name [lindex $outside $position+1]]
note "budget set input $input_budget ps, output $output_budget ps"
note "mean clk arrival at the slice's registers [format %.1f [mean_clock_arrival clk]] ps, reference pin $reference"

set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1

# The SDC asks for clock arrivals, after which a net keeps the load that it
# had, so the parasitics are read a second time.
read_parasitics

# ---------------------------------------------------------------- port groups
# The same prefixes as the hand-off's measurement on the top.
set prefixes {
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

set ports [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk VDD VSS}} continue
  set group ""
  foreach {prefix candidate} $prefixes {
    if {[string match ${prefix}* $name]} {
      set group $candidate
      break
    }
  }
  if {$group eq ""} { give_up "port $name is in no group" }
  dict lappend ports "$group [get_property $port direction]" $port
}
dict for {key members} $ports {
  if {![dict exists $top_side $key]} { give_up "no top side for $key, [llength $members] ports" }
}
dict for {key entry} $top_side {
  if {![dict exists $ports $key]} { give_up "group $key of $budgets has no port" }
}

# ---------------------------------------------------------------- delays
# Only the maximum is replaced, and at SS only, since the top side was
# measured there. The minimum stays at the SDC's 0.
set applied [dict create]
dict for {key entry} $top_side {
  lassign $key group direction
  set side [lindex $entry 0]
  set members [dict get $ports $key]
  if {$direction eq "input"} {
    set delay [expr {$side - $mean}]
    set budget $input_budget
  } else {
    set delay [expr {$side + $mean}]
    set budget $output_budget
  }
  if {$corner eq "SS"} {
    if {$direction eq "input"} {
      capture [list set_input_delay {*}$outside -max $delay $members]
    } else {
      capture [list set_output_delay {*}$outside -max $delay $members]
    }
    dict set applied $key $delay
  } else {
    dict set applied $key 0.0
  }
  if {$corner eq "SS"} {
    note [format "top side %-8s %-6s %8.1f ps, delay %8.1f ps, budget %s ps, worst at %s" \
      $group $direction $side $delay $budget [lindex $entry 1]]
  }
}
if {$corner ne "SS"} { note "top side measured at SS, maximum delays left as the SDC sets them" }

# ---------------------------------------------------------------- slack
set check [dict get {SS setup FF hold} $corner]
set side  [dict get {SS max FF min} $corner]
set failed 0
set rows {}
dict for {key members} $ports {
  lassign $key group direction
  set option [dict get {input -from output -to} $direction]
  set found [find_timing_paths $option $members -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $found]} { give_up "$group $direction: no timed path at $corner" }
  set path [lindex $found 0]
  set slack [sta::time_sta_ui [$path slack]]
  set delay [dict get $applied $key]
  # Setup gives the largest maximum delay met, hold the smallest minimum.
  set limit [expr {$check eq "setup" ? $delay + $slack : $delay - $slack}]
  set state [expr {$slack < 0 ? "MISS" : "met"}]
  if {$slack < 0} { set failed 1 }
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  lappend rows [format "%-8s %-9s %-6s %10.1f %10.1f %10.1f  %-4s %s -> %s" \
    $group $direction $check $delay $slack $limit $state $start $end]
}

note ""
note "limit_ps: for setup the largest input or output delay met, for hold the smallest"
note [format "%-8s %-9s %-6s %10s %10s %10s  %-4s %s" group direction check applied_ps slack_ps limit_ps state "worst path"]
foreach row [lsort $rows] { note $row }
note ""
if {$failed} {
  note "result FAIL"
  close $summary
  exit 1
}
note "result PASS"
close $summary
exit 0
