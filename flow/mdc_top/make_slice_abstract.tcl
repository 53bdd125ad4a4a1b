# ============================================================================
# make_slice_abstract.tcl : slice LEF and Liberty from its placement
# ============================================================================
# Run once for each corner (MDC_SLICE_CORNER = SS, TT or FF), because a
# session with several corners writes the slow clock-to-output into every
# view.
set corner $::env(MDC_SLICE_CORNER)
set views  $::env(MDC_SLICE_VIEWS)
set kit    $::env(FLOW_HOME)/platforms/asap7

# ---------------------------------------------------------------- libraries
foreach lib [glob $kit/lib/NLDM/asap7sc7p5t_*VT_${corner}_nldm_*.lib*] {
  read_liberty $lib
}
foreach lib [glob $kit/lib/NLDM/fakeram*.lib] {
  read_liberty $lib
}

# ---------------------------------------------------------------- design
read_db $::env(MDC_SLICE_ODB)

# The views are written without the SDC's input drivers, since
# write_timing_model would otherwise count a driving cell into every arc,
# and without its output load, which the register latency's timing update
# would leave in the clock-to-output arcs for the top to count again.
set sdc_in [file rootname $::env(MDC_SLICE_ODB)].sdc
if {[info exists ::env(MDC_SLICE_SDC)]} {
  set sdc_in $::env(MDC_SLICE_SDC)
}
set sdc_out $views/mdc_slice_no_driver.sdc
set source  [open $sdc_in]
set target  [open $sdc_out w]
foreach line [split [read $source] "\n"] {
  if {![string match "*set_driving_cell*" $line] && ![string match "set_load *" $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $sdc_out

source $kit/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# A database with a built tree gives the slice's own insertion delay, which
# the top's tree builder reads from the clock-tree-path arcs.
if {[regexp {^([4-6])_} [file tail $::env(MDC_SLICE_ODB)] - stage]} {
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
}

# ---------------------------------------------------------------- views
set suffix [dict get {SS slow TT typ FF fast} $corner]
source [file join [file dirname [info script]] .. common register_latency.tcl]
write_register_latency $views/mdc_slice_$suffix.latency clk
write_timing_model -library_name mdc_slice_$suffix -cell_name mdc_slice $views/mdc_slice_$suffix.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/mdc_slice.lef
}
