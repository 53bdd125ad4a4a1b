# ============================================================================
# flat_timing.tcl : flat timing of mdc_top with its slices' gates
# ============================================================================
# Exits 0 when every slack is met, 1 when a setup or hold slack is negative
# and 2 when the session cannot time the design as it should.
set root       $::env(FLAT_ROOT)
set corner     $::env(FLAT_CORNER)
set mode       $::env(FLAT_MODE)
set sdc        $::env(FLAT_SDC)
set out        $::env(FLAT_OUT)
set slices     {u_slice0 u_slice1 u_slice2 u_slice3}
set started    [clock milliseconds]
set problems   {}

file mkdir $out
set summary [open $out/summary.txt w]

proc note {text} {
  puts $::summary $text
  puts "flat: $text"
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
set top_netlist   [need $::env(FLAT_TOP_NETLIST)]
set slice_netlist [need $::env(FLAT_SLICE_NETLIST)]
set top_spef      [need $::env(FLAT_TOP_SPEF)]
need $sdc
set slice_spef [dict create]
foreach {instance path} $::env(FLAT_SLICE_SPEFS) {
  dict set slice_spef $instance [need $path]
}
foreach instance $slices {
  if {![dict exists $slice_spef $instance]} { give_up "no slice SPEF given for $instance" }
}
set allowed_unannotated [expr {[info exists ::env(FLAT_UNANNOTATED_ALLOWED)] ? $::env(FLAT_UNANNOTATED_ALLOWED) : 0}]

note "mode $mode, corner $corner, parasitics $::env(FLAT_PARASITICS)"
note "sdc $sdc"
note "top netlist $top_netlist"
note "slice netlist $slice_netlist"
note "top spef $top_spef"
dict for {instance path} $slice_spef { note "slice spef $instance $path" }

# ---------------------------------------------------------------- libraries
# The kit's five families in every threshold voltage that either level uses.
# The macros have typical views only, and the stall-buffer register file
# carries its own derate in the SDC for that reason.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sensor [dict get {SS ss FF ff} $corner]
set libraries {}
foreach vt {LVT RVT SLVT} {
  lappend libraries $kit/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  lappend libraries $kit/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend libraries $kit/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  lappend libraries $kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  lappend libraries $kit/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
lappend libraries $kit/fakeram_256x128.lib $kit/fakeram7_64x28.lib $kit/fakeregfile_128x64.lib
lappend libraries $root/views/mdc_tsensor_$sensor.lib

suppress_msg 1212
foreach library $libraries {
  if {[catch {read_liberty [need $library]} message]} { give_up "read_liberty $library: $message" }
}
unsuppress_msg 1212

# The SDC is written in ps, which holds only while the first Liberty read
# sets the session's units.
if {[sta::unit_scale_abbreviation time] ne "p"} { give_up "the session's time unit is not ps" }
note "libraries [llength $libraries], time unit ps"

# ---------------------------------------------------------------- netlists
# The slice's own netlist defines mdc_slice, so the four instances link to
# its gates. No slice abstract is loaded, or it would win the link.
if {[get_lib_cells -quiet */mdc_slice] ne ""} { give_up "a Liberty cell mdc_slice is loaded" }
set linked [capture {
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design mdc_top
}]
if {[regexp {Creating black box for (\S+)} $linked -> instance]} { give_up "no Liberty cell for $instance" }

foreach instance $slices {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} { give_up "no instance $instance" }
  if {[get_property $cell is_hierarchical] != 1} { give_up "$instance is a leaf cell, not the slice's netlist" }
  if {[get_property $cell ref_name] ne "mdc_slice"} { give_up "$instance is a [get_property $cell ref_name]" }
}
set slice_count 0
foreach instance $slices {
  incr slice_count [llength [get_cells -quiet $instance/*]]
}
note "leaf instances [sta::network_leaf_instance_count], of them $slice_count in the four slices"

# ---------------------------------------------------------------- parasitics
# The reader only warns of a net or pin that it cannot find, which would
# leave the SPEF of another layout partly read.
proc read_parasitics {} {
  foreach {path file} [concat [list "" $::top_spef] $::slice_spef] {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    sta::set_path_divider $divider
    set arguments [expr {$path eq "" ? {} : [list -path $path]}]
    set read [capture [list read_spef {*}$arguments $file]]
    sta::set_path_divider /
    set warnings [regexp -all -line {^Warning} $read]
    if {$warnings} { give_up "read_spef $file: $warnings warnings, the first [lindex [split $read "\n"] 0]" }
  }
}
read_parasitics

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1

# A name that matches nothing is only a warning in the timer, so a case
# analysis or a port list that no longer resolves flat is caught here.
set here [pwd]
cd $root
set read [capture {source $sdc}]
cd $here
set report [open $out/sdc.log w]
puts -nonewline $report $read
close $report
foreach line [split $read "\n"] {
  if {[regexp {^(Warning|Error)} $line]} { lappend problems "SDC: $line" }
}

# The slices' SRAMs have typical views only. The slice's own SDC derates
# them by 10%, and the top's cannot see them, so the same derate is set
# here to keep flat timing no easier than the slice's.
foreach macro {fakeram_256x128 fakeram7_64x28} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}
note "derate 10% on the slices' SRAM views, as in the slice's SDC"

foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ---------------------------------------------------------------- clock gates held open
# OpenSTA passes no clock through an ASAP7 ICG whose ENA or SE is held at 1,
# so in shift mode every register behind a gate would go untimed. Those
# pins are set to X instead, which keeps CLK to GCLK. Such a pin then has
# a check with no arrival, and since it never changes in the mode it is
# left out of the count of unconstrained endpoints.
suppress_msg 1521
set held_open [dict create]
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
  foreach port {ENA SE} {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == $port"]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      set_logic_dc $pin
      dict set held_open [get_full_name $pin] 1
    }
  }
}
note "clock-gate enables held at 1 and timed as X: [dict size $held_open]"

# The SDC asks for clock arrivals, after which a net keeps the load that it
# had, so the parasitics are read a second time.
read_parasitics

# ---------------------------------------------------------------- annotation
# A driver whose net has no load needs no parasitics. Every other one must
# be annotated, apart from the few that FLAT_UNANNOTATED_ALLOWED admits.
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
