# ============================================================================
# mdc_slice.sdc : functional-mode constraints of the cache slice
# ============================================================================

# ---------------------------------------------------------------- clock clk
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ---------------------------------------------------------------- mode
# Sign-off's functional mode holds scan off. The flow reads this file
# without SIGNOFF_MODE and leaves both ports free, so that its repairs also
# cover the shift paths.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) eq "func"} {
  # Scan enable is low in functional operation.
  set_case_analysis 0 [get_ports scan_en]
  # Test mode is low in functional operation.
  set_case_analysis 0 [get_ports test_mode]
}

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
# Every port is registered at the pins. The budgets are one set for all
# four placements, counted from the mean clock arrival at the slice's
# registers, and are read from the set that sign-off and the top's budget
# check read too. The flow reads a copy of this file, so the set is found
# from the project's root: MDC_ROOT where a flow gives it, else the folder
# it runs in.
set project_root [expr {[info exists ::env(MDC_ROOT)] ? $::env(MDC_ROOT) : [pwd]}]
source $project_root/flow/mdc_slice/constraints/budgets.tcl
set budgets [port_budgets $project_root/signoff/mdc_slice.budgets.toml func]
set default [lindex $budgets 0]

set_driving_cell -lib_cell [dict get $default driver] -pin Y [all_inputs]
set_load [dict get $default load_ff] [all_outputs]

# ---------------------------------------------------------------- port budgets
# Scan enable and test mode stay free here, so that the flow also times and
# repairs the scan paths, which the shift mode holds by case analysis.
source /opt/signoff/sdc.tcl
apply_port_budgets $budgets [at_mean_arrival clk]
