# ============================================================================
# side.tcl : worst paths of every slice port group at one level
# ============================================================================
set root   $::env(BUDGET_ROOT)
set level  $::env(BUDGET_LEVEL)
set mode   $::env(BUDGET_MODE)
set corner $::env(BUDGET_CORNER)
set out    $::env(BUDGET_OUT)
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
if {$level ni {top slice}} { give_up "level $level is neither top nor slice" }
if {$mode ni {func shift}} { give_up "mode $mode is neither func nor shift" }
if {$corner ni {SS FF}} { give_up "corner $corner is neither SS nor FF" }
set netlist [need $::env(BUDGET_NETLIST)]
set spef    [need $::env(BUDGET_SPEF)]
set sdc     [need $::env(BUDGET_SDC)]
set set     [need $::env(BUDGET_SET)]
note "level $level, mode $mode, corner $corner"
note "netlist $netlist"
note "spef $spef"
note "sdc $sdc"
note "budget set $set"

source $root/flow/mdc_slice/constraints/budgets.tcl
if {[catch {port_budgets $set $mode} entries]} { give_up $entries }

# ---------------------------------------------------------------- libraries
source $root/tests/flat_timing/libraries.tcl
if {$level eq "top"} {
  set model [need $::env(BUDGET_SLICE_LIB)]
  capture [list read_liberty $model]
  if {[get_lib_cells -quiet */mdc_slice] eq ""} { give_up "$model holds no cell mdc_slice" }
  note "slice model $model"
}

# ---------------------------------------------------------------- netlist
set design [dict get {top mdc_top slice mdc_slice} $level]
set linked [capture {
  read_verilog $netlist
  link_design $design
}]
if {[regexp {Creating black box for (\S+)} $linked -> instance]} { give_up "no Liberty cell for $instance" }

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
set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
set here [pwd]
cd $root
set read [capture {source $sdc}]
cd $here
foreach line [split $read "\n"] {
  if {[regexp {^(Warning|Error)} $line]} { give_up "SDC: $line" }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC asks for clock arrivals, after which a net keeps the load that it
# had, so the parasitics are read a second time.
read_parasitics

# ---------------------------------------------------------------- budgets applied
# The slice's SDC reads the set itself, and must have read this one.
if {$level eq "slice"} {
  if {![info exists budgets]} { give_up "$sdc read no budget set" }
  if {$budgets ne $entries} { give_up "$sdc applied another budget set than $set" }
}

# ---------------------------------------------------------------- clock reference
if {$level eq "slice"} {
  set mean [mean_clock_arrival clk]
  note [format "mean clk latency of the slice's registers %.2f ps" $mean]
  set places {""}
} else {
  set places {u_slice0 u_slice1 u_slice2 u_slice3}
  foreach place $places {
    if {[get_cells -quiet $place] eq ""} { give_up "no instance $place" }
  }
}

# ---------------------------------------------------------------- paths
# One report for each group, placement and side. An input is timed to the
# slice pin and an output from it at the top, and the other way round in
# the slice, so that each report holds one level's part of the path.
set index 0
foreach entry [lrange $entries 1 end] {
  incr index
  set direction [expr {[dict exists $entry input_ns] ? "input" : "output"}]
  note "group $index budget [budget_ps $entry ${direction}_ns]"
  foreach place $places {
    set members {}
    foreach pattern [dict get $entry name] {
      if {$level eq "top"} {
        set found [get_pins -quiet $place/$pattern]
      } else {
        set found [get_ports -quiet $pattern]
      }
      if {$found eq ""} { give_up "group $index: $pattern matches no pin at [expr {$place eq "" ? "the slice" : $place}]" }
      foreach object $found {
        if {[get_property $object direction] eq $direction} { lappend members $object }
      }
    }
    if {![llength $members]} { give_up "group $index has no $direction at $place" }
    set option [expr {($level eq "top") == ($direction eq "input") ? "-to" : "-from"}]
    set tag [expr {$place eq "" ? "slice" : $place}]
    foreach side {max min} {
      set text [capture [list report_checks $option $members -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1 -format json]]
      set file [open $out/group${index}_${tag}_$side.json w]
      puts -nonewline $file $text
      close $file
    }
    note "group $index $direction [llength $members] pins at $tag"
  }
}
note "groups $index"
note "result DONE"
close $summary
exit 0
