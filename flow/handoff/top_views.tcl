# ============================================================================
# top_views.tcl : timing model and abstract of the top
# ============================================================================
source [file join [file dirname [info script]] load.tcl]

# ---------------------------------------------------------------- constraints
# write_timing_model counts the clock port's driving cell into every arc,
# so the model is timed from a copy of the resolved functional constraints
# without input drivers. Scan enable and test mode are left free, as in the
# slice's views, so that the scan ports keep their arcs.
set sdc_file [open $::env(HANDOFF_SDC)]
set text [read $sdc_file]
close $sdc_file
set driving_cells [regsub -all -line {^set_driving_cell .*$} $text "" text]
if {$driving_cells == 0} {
  utl::error FLW 983 "no set_driving_cell in $::env(HANDOFF_SDC)"
}
set held_ports [regsub -all -line {^set_case_analysis 0 \[get_ports \{(scan_en|test_mode)\}\]$} $text "" text]
if {$held_ports != 2} {
  utl::error FLW 984 "expected scan_en and test_mode held in $::env(HANDOFF_SDC), found $held_ports"
}
set view_sdc $::env(HANDOFF_VIEW_SDC)
set sdc_file [open $view_sdc w]
puts $sdc_file $text
close $sdc_file
read_sdc $view_sdc

# ---------------------------------------------------------------- views
# The model holds the latency of the top's own tree, not the source's.
set out $::env(HANDOFF_VIEWS)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mdc_top_$corner -cell_name mdc_top $out/mdc_top_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/mdc_top.lef
}
