# ============================================================================
# stage_timing.tcl : one corner's timing of a top database between stages
# ============================================================================
# A trial of the top's tree is judged here before it is routed. The flow's
# own figures come from a session with the slow and the fast corner loaded,
# and its last legalization moves cells after them; this script reads one
# corner, as sign-off does, with placement parasitics and the tree priced
# on M5 (flow/mdc_top/parasitics.tcl). It is an estimate for trials, not a
# sign-off figure.
#
#   openroad -no_init -exit flow/common/stage_timing.tcl
#
# Environment: DB and SDC (a stage's database and constraints), CORNER (SS,
# TT or FF), SLICE_VIEWS (the folder of the slice's Liberty views), MODE
# (func holds scan_en and test_mode at 0; shift leaves them to the SDC),
# MDC_ROOT (the checkout), and TMPDIR for run-time copies of the
# platform's sequential Liberty.
#
# OpenSTA passes no rising edge through an ICG cell whose enable
# condition is held, so the registers behind a gate go untimed. The run-time
# copies drop the clock pin's 'when' condition, so that they are timed.

foreach name {DB SDC CORNER SLICE_VIEWS MODE MDC_ROOT TMPDIR} {
  if {![info exists ::env($name)]} {
    puts stderr "stage_timing: $name is not set"
    exit 2
  }
}
set corner $::env(CORNER)
if {[lsearch -exact {SS TT FF} $corner] < 0} {
  puts stderr "stage_timing: CORNER must be SS, TT or FF"
  exit 2
}
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
}
set nldm $::env(PLATFORM_DIR)/lib/NLDM
set slice_view [dict get {SS slow TT typ FF fast} $corner]

set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach kind {AO INVBUF OA SIMPLE} {
    lappend libraries {*}[glob $nldm/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_*.lib*]
  }
  foreach source [glob $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
    set handle [open $source]
    set text [read $handle]
    close $handle
    set copy $::env(TMPDIR)/[file tail $source]
    set handle [open $copy w]
    puts -nonewline $handle [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {}]
    close $handle
    lappend libraries $copy
  }
}
lappend libraries $nldm/fakeregfile_128x64.lib \
                  $::env(MDC_ROOT)/views/mdc_tsensor_[string tolower $corner].lib \
                  $::env(SLICE_VIEWS)/mdc_slice_$slice_view.lib
foreach library $libraries {
  read_liberty $library
}

read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {$::env(MODE) eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_propagated_clock [all_clocks]

puts [format "setup: worst %.1f ps, total %.1f ps, %d endpoints" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  [sta::endpoint_violation_count max]]
puts [format "hold: worst %.1f ps, total %.1f ps, %d endpoints" \
  [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}] \
  [sta::endpoint_violation_count min]]

# Clock pins of registers, gates and macros: slew, and the spread of the
# flops' arrivals about their mean on each clock.
set over 0
set worst 0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > 60} {
    incr over
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "clock pins: %d over 60 ps of slew, worst %.1f ps at %s" $over $worst $worst_pin]

foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDFH* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals [list $arrival [get_full_name $pin]]
    }
  }
  if {![llength $arrivals]} {
    continue
  }
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set arrivals [lsort -real -index 0 $arrivals]
  set beyond 0
  foreach entry $arrivals {
    if {abs([lindex $entry 0] - $mean) > 55.5} {
      incr beyond
    }
  }
  puts [format "%s flops: mean arrival %.1f ps, from %+.1f to %+.1f ps, %d of %d beyond 55.5 ps" \
    [get_name $clock] $mean [expr {[lindex $arrivals 0 0] - $mean}] \
    [expr {[lindex $arrivals end 0] - $mean}] $beyond [llength $arrivals]]
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
