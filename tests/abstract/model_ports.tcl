# ============================================================================
# model_ports.tcl : slice pins timed with the slice's Liberty model
# ============================================================================
set root    $::env(FLAT_ROOT)
set corner  $::env(FLAT_CORNER)
set out     $::env(FLAT_OUT)
set sdc     $::env(FLAT_SDC)
set slices  {u_slice0 u_slice1 u_slice2 u_slice3}
set started [clock milliseconds]
file mkdir $out
set summary [open $out/summary.txt w]

proc note {text} {
  puts $::summary $text
  puts "model: $text"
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
set model       [need $::env(ABSTRACT_MODEL)]
set top_netlist [need $::env(FLAT_TOP_NETLIST)]
set top_spef    [need $::env(FLAT_TOP_SPEF)]
need $sdc
note "corner $corner, model $model"
note "top netlist $top_netlist"
note "top spef $top_spef"
note "sdc $sdc"

source $root/tests/flat_timing/libraries.tcl
capture [list read_liberty $model]

# ---------------------------------------------------------------- netlist
set linked [capture {
  read_verilog $top_netlist
  link_design mdc_top
}]
if {[regexp {Creating black box for (\S+)} $linked -> instance]} { give_up "no Liberty cell for $instance" }
foreach instance $slices {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} { give_up "no instance $instance" }
  if {[get_property $cell is_hierarchical]} { give_up "$instance is hierarchical, not the model" }
  if {[get_property $cell ref_name] ne "mdc_slice"} { give_up "$instance is a [get_property $cell ref_name]" }
}

# ---------------------------------------------------------------- parasitics
proc read_parasitics {} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $::top_spef] 1]
  sta::set_path_divider $divider
  set read [capture [list read_spef $::top_spef]]
  sta::set_path_divider /
  set warnings [regexp -all -line {^Warning} $read]
  if {$warnings} { give_up "read_spef $::top_spef: $warnings warnings, the first [lindex [split $read "\n"] 0]" }
}
read_parasitics

# ---------------------------------------------------------------- constraints
# The same setup as the flat session. The slices' SRAM derate has no cell
# to apply to here.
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
read_parasitics

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
sta::set_crpr_enabled 0

# ---------------------------------------------------------------- pins
source $root/tests/abstract/port_timing.tcl
set rows [write_port_timing $out/ports.tsv $slices]
note "pin rows $rows"
note "run time [expr {([clock milliseconds] - $started) / 1000}] s"
note "result REPORT"
close $summary
exit 0
