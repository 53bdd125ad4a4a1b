# ============================================================================
# flat_timing.tcl : flat timing of mdc_top with its slices' gates
# ============================================================================
# Exits 0 when every slack is met, 1 when a setup or hold slack is negative
# and 2 when the session cannot time the design as it should.
set out $::env(FLAT_OUT)
file mkdir $out
set summary [open $out/summary.txt w]
source $::env(FLAT_ROOT)/tests/flat_timing/session.tcl

# ---------------------------------------------------------------- annotation
# A driver whose net has no load needs no parasitics. Every other one must
# be annotated, apart from the few that FLAT_UNANNOTATED_ALLOWED admits.
set allowed_unannotated [expr {[info exists ::env(FLAT_UNANNOTATED_ALLOWED)] ? $::env(FLAT_UNANNOTATED_ALLOWED) : 0}]
set text [capture {report_parasitic_annotation -report_unannotated}]
set report [open $out/annotation.txt w]
puts -nonewline $report $text
close $report
set lines [split $text "\n"]
set unannotated [open $out/unannotated.txt w]
set reported 0
set loaded 0
set unloaded 0
set partial 0
set section ""
foreach line $lines {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partially]} {
    incr reported $count
    set section [expr {$partially eq "" ? "whole" : "part"}]
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  if {$section eq ""} { give_up "unparsed annotation report line: $line" }

  # A partly annotated driver is followed by its loads that lack parasitics.
  if {$section eq "part" && [string match "  *" $line]} {
    puts $unannotated "         $name"
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { give_up "unannotated driver $name is not found again" }
  set fanout 0
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    $edges next
    incr fanout
  }
  $edges finish
  if {$section eq "part"} {
    incr partial
    puts $unannotated "partial  $name"
  } elseif {$fanout} {
    incr loaded
    puts $unannotated "loaded   $name"
  } else {
    incr unloaded
    puts $unannotated "unloaded $name"
  }
}
close $unannotated
if {$loaded + $unloaded + $partial != $reported} {
  give_up "annotation report lists [expr {$loaded + $unloaded + $partial}] of $reported drivers"
}
note "unannotated drivers $loaded with loads (allowed $allowed_unannotated), $partial in part, $unloaded without loads"
if {$loaded + $partial > $allowed_unannotated} {
  lappend problems "[expr {$loaded + $partial}] loaded nets lack parasitics in whole or in part"
}

# ---------------------------------------------------------------- constraints as read
set text [capture {check_setup -verbose}]
set report [open $out/check_setup.txt w]
puts -nonewline $report $text
close $report
set findings [dict create]
set heading ""
foreach line [split $text "\n"] {
  if {[string trim $line] eq ""} continue
  if {![string match " *" $line]} {
    set heading $line
    dict set findings $heading {}
  } elseif {$heading eq ""} {
    give_up "unparsed check_setup line: $line"
  } elseif {![string match "*unconstrained endpoint*" $heading] || ![dict exists $held_open [string trim $line]]} {
    dict lappend findings $heading [string trim $line]
  }
}
dict for {heading items} $findings {
  if {[string match "*unconstrained endpoint*" $heading]} {
    note "check_setup: [llength $items] unconstrained endpoints apart from held clock-gate enables"
    if {[llength $items]} { lappend problems "unconstrained endpoints" }
  } else {
    note "check_setup: $heading"
    lappend problems "check_setup: $heading"
  }
}
if {![dict size $findings]} { note "check_setup clean" }

# ---------------------------------------------------------------- clock arrivals
# The SDC's port budgets count from the register nearest the mean arrival.
# Flat, the mean takes in the slices' registers too, so the chosen pin and
# the mean of each level are given here.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  note "reference pin $clock $pin"
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[catch {::clock_arrival::measure $name} measured]} {
    note "latency of $name by level not measured: $measured"
    continue
  }
  lassign $measured name pins means
  set groups [dict create]
  dict for {pin corners} $pins {
    set level [expr {[regexp {^(u_slice\d)/} [sta::get_full_name $pin] -> instance] ? $instance : "top"}]
    dict for {scene time} $corners {
      dict lappend groups $level $time
      dict lappend groups all $time
    }
  }
  foreach level [lsort [dict keys $groups]] {
    set times [dict get $groups $level]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    note [format "latency %-10s %-8s %5d registers  mean %6.1f  min %6.1f  max %6.1f" $name $level [llength $times] \
      [sta::time_sta_ui $mean] [sta::time_sta_ui [tcl::mathfunc::min {*}$times]] [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]]
  }
}

# ---------------------------------------------------------------- slack
set failing 0
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set count [sta::endpoint_violation_count $side]
  note [format "%-5s WNS %9.1f ps  TNS %11.1f ps  %6d failing endpoints" $check $worst $total $count]
  if {$worst < 0} { set failing 1 }
}

set worst_by_level [dict create]
set worst_pin [dict create]
foreach pin [sta::endpoints] {
  set level [expr {[regexp {^(u_slice\d)/} [sta::get_full_name $pin] -> instance] ? $instance : "top"}]
  foreach vertex [$pin vertices] {
    foreach side {max min} {
      set path [sta::vertex_worst_slack_path $vertex $side]
      if {$path eq "NULL"} continue
      set slack [$path slack]
      if {![dict exists $worst_by_level $level $side] || $slack < [dict get $worst_by_level $level $side]} {
        dict set worst_by_level $level $side $slack
        dict set worst_pin $level $side $pin
      }
    }
  }
}
foreach level [lsort [dict keys $worst_by_level]] {
  set line [format "level %-8s" $level]
  foreach {check side} {setup max hold min} {
    if {[dict exists $worst_by_level $level $side]} {
      append line [format "  %s WNS %9.1f ps" $check [sta::time_sta_ui [dict get $worst_by_level $level $side]]]
    } else {
      append line "  $check none"
    }
  }
  note $line
}

# Worst failing endpoint of each level
dict for {level sides} $worst_pin {
  dict for {side pin} $sides {
    set slack [sta::time_sta_ui [dict get $worst_by_level $level $side]]
    if {$slack < 0} {
      note [format "violation %s %s at %s, %.1f ps" [dict get {max setup min hold} $side] $level [get_full_name $pin] $slack]
    }
  }
}

# ---------------------------------------------------------------- slice port groups
# The worst path through each group of the slice's budget set in each
# placement, which the budget check sets beside the sum of its two sides.
source $root/flow/mdc_slice/constraints/budgets.tcl
if {[catch {port_budgets $root/signoff/mdc_slice.budgets.toml $mode} entries]} { give_up $entries }
set groups [open $out/groups.tsv w]
puts $groups "group\tplace\tside\tslack_ps\tstart\tend"
set index 0
foreach entry [lrange $entries 1 end] {
  incr index
  set direction [expr {[dict exists $entry input_ns] ? "input" : "output"}]
  foreach instance $slices {
    set pins {}
    foreach pattern [dict get $entry name] {
      foreach pin [get_pins -quiet $instance/$pattern] {
        if {[get_property $pin direction] eq $direction} { lappend pins $pin }
      }
    }
    if {![llength $pins]} { give_up "group $index has no $direction pin at $instance" }
    foreach side {max min} {
      set path [lindex [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} { give_up "no path through group $index at $instance" }
      puts $groups [format "%d\t%s\t%s\t%.1f\t%s\t%s" $index $instance $side \
        [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $groups
note "slice port groups $index, worst paths in groups.tsv"

# ---------------------------------------------------------------- worst paths
set fields {slew capacitance fanout input_pin}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields $fields -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields $fields -digits 1 > $out/hold_paths.txt
dict for {level sides} $worst_pin {
  dict for {side pin} $sides {
    report_checks -path_delay $side -to $pin -fields $fields -digits 1 >> $out/level_paths.txt
  }
}
report_checks -path_delay max -group_path_count 100 -format end -digits 1 > $out/setup_endpoints.txt
report_checks -path_delay min -group_path_count 100 -format end -digits 1 > $out/hold_endpoints.txt

# ---------------------------------------------------------------- result
set status [open /proc/self/status]
set peak 0
regexp {VmHWM:\s+(\d+)} [read $status] -> peak
close $status
note [format "run time %.0f s, peak memory %.1f GB" [expr {([clock milliseconds] - $started) / 1000.0}] [expr {$peak / 1048576.0}]]
foreach problem $problems { note "ERROR $problem" }
if {[llength $problems]} {
  note "result ERROR"
  close $summary
  exit 2
}
note "result [expr {$failing ? "FAIL" : "PASS"}]"
close $summary
exit $failing
