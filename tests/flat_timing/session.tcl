# ============================================================================
# session.tcl : both levels linked, extracted and constrained
# ============================================================================
# The caller sets out, the session's folder, and opens summary before it
# sources this file.
set root       $::env(FLAT_ROOT)
set corner     $::env(FLAT_CORNER)
set mode       $::env(FLAT_MODE)
set sdc        $::env(FLAT_SDC)
set slices     {u_slice0 u_slice1 u_slice2 u_slice3}
set started    [clock milliseconds]
set problems   {}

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
if {$corner ni {SS TT FF}} { give_up "corner $corner is not SS, TT or FF" }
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

note "mode $mode, corner $corner, parasitics $::env(FLAT_PARASITICS)"
note "sdc $sdc"
note "top netlist $top_netlist"
note "slice netlist $slice_netlist"
note "top spef $top_spef"
dict for {instance path} $slice_spef { note "slice spef $instance $path" }

# ---------------------------------------------------------------- libraries
source $root/tests/flat_timing/libraries.tcl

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
