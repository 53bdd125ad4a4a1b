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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set shift_budget 2000

# ---------------------------------------------------------------- all ports
set timed_inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -max $shift_budget $timed_inputs
set_input_delay  {*}$outside -min 0             $timed_inputs
set_output_delay {*}$outside -max $shift_budget [all_outputs]
set_output_delay {*}$outside -min 0             [all_outputs]
