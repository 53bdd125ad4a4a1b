# ============================================================================
# write_views.tcl : abstract and timing view of the slice
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set source_stage $::env(VIEW_SOURCE)
set corner       $::env(CORNERS)
if {[llength $corner] != 1} {
  utl::error FLW 968 "views are written one corner a session, not for '$corner'"
}

# ---------------------------------------------------------------- constraints
# write_timing_model counts the driving cell of the clock port into every
# arc, so the views are timed from a copy of the constraints without it,
# read in place of the stage's own.
set sdc_file [open $::env(SLICE_SDC)]
set text     [read $sdc_file]
close $sdc_file
set driving_cells [regsub -all -line {^set_driving_cell .*$} $text "" text]
if {$driving_cells != 1} {
  utl::error FLW 969 "expected one set_driving_cell in $::env(SLICE_SDC), found $driving_cells"
}

# The output load goes as well. The clock-to-output arcs are read from the
# last arrivals that the session timed, and after a timing update those
# still hold the SDC's load, which the top then counts a second time
# (run x22: 28 ps).
set output_loads [regsub -all -line {^set_load .*$} $text "" text]
if {$output_loads != 1} {
  utl::error FLW 977 "expected one set_load in $::env(SLICE_SDC), found $output_loads"
}
set view_sdc $::env(RESULTS_DIR)/mdc_slice_views_$corner.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file $text
close $sdc_file

set ::clock_tree_built 1
load_design $source_stage.odb [file tail $view_sdc]
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- parasitics
set spef $::env(RESULTS_DIR)/$source_stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- views
# The model holds the latency of the slice's own tree, not the source's.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mdc_slice_$corner -cell_name mdc_slice \
  $::env(RESULTS_DIR)/mdc_slice_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/mdc_slice.lef
}

# ---------------------------------------------------------------- register latency
# The top feeds each slice so that these registers, not the longest clock
# tree path of the model, meet the top's own mean arrival.
source [file join [file dirname [info script]] .. common register_latency.tcl]
write_register_latency $::env(RESULTS_DIR)/mdc_slice_$corner.latency clk

# ---------------------------------------------------------------- budget reference
# The port budgets count from the mean register arrival as the slice's own
# SDC states it, the driving cell of its clock port included, which the
# budget check reads in its slice sessions (on a21's slice 278.0 ps at SS
# and 162.5 ps at FF, against the view latency file's 253.3 and 158.2 ps,
# which averages the late arrivals without the driver). The top's ECO
# measures its side of the budgets from this one.
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
# The SDC's own measure (mean_clock_arrival, midway between the early and
# late arrival at each register, clock gates and macros left out), which
# the budget check's slice sessions read too.
set budget_mean [mean_clock_arrival clk]
set handle [open $::env(RESULTS_DIR)/mdc_slice_${corner}_budget.latency w]
puts $handle [format "clock clk mean_ps %.1f (the SDC's mean register arrival, its clock driver included)" $budget_mean]
close $handle
utl::info FLW 939 [format "budget reference of clk: %.1f ps" $budget_mean]
