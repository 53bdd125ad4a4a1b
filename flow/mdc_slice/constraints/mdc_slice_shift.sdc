# ============================================================================
# mdc_slice_shift.sdc : scan shift constraints of the cache slice
# ============================================================================

# ---------------------------------------------------------------- clock clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------- mode
# Shift moves data along the chains only, with every clock gate held open.
set_case_analysis 1 [get_ports scan_en]
# Test mode opens the clock gates, so that every flop of a chain is clocked.
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their delays carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x28]

# ---------------------------------------------------------------- boundary
# The shift set of the slice's port budgets, read as in the functional
# constraints.
set project_root [expr {[info exists ::env(MDC_ROOT)] ? $::env(MDC_ROOT) : [pwd]}]
source $project_root/flow/mdc_slice/constraints/budgets.tcl
set budgets [port_budgets $project_root/signoff/mdc_slice.budgets.toml shift]
set default [lindex $budgets 0]

set_driving_cell -lib_cell [dict get $default driver] -pin Y [all_inputs]
set_load [dict get $default load_ff] [all_outputs]

# ---------------------------------------------------------------- port budgets
source /opt/signoff/sdc.tcl
apply_port_budgets $budgets [at_mean_arrival clk]
