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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port is registered at the pins. The budget leaves the top 60% of the
# period and is one set for all four placements.
source /opt/signoff/sdc.tcl
set outside       [at_mean_arrival clk]
set input_budget  667
set output_budget 667

# ---------------------------------------------------------------- lookup channel
set lookup_inputs [get_ports -filter "direction == input" lkp_*]
set_input_delay  {*}$outside -max $input_budget  $lookup_inputs
set_input_delay  {*}$outside -min 0              $lookup_inputs
set_output_delay {*}$outside -max $output_budget [get_ports lkp_crd]
set_output_delay {*}$outside -min 0              [get_ports lkp_crd]

# ---------------------------------------------------------------- results and pending lines
set result_outputs [get_ports {res_* inst_* open_ok}]
set_output_delay {*}$outside -max $output_budget $result_outputs
set_output_delay {*}$outside -min 0              $result_outputs

# ---------------------------------------------------------------- fill and writeback queue
set queue_outputs [get_ports {fwb_valid fwb_write fwb_buf* fwb_line* wb_valid wb_data*}]
set queue_inputs  [get_ports {fwb_pop wb_pull}]
set_output_delay {*}$outside -max $output_budget $queue_outputs
set_output_delay {*}$outside -min 0              $queue_outputs
set_input_delay  {*}$outside -max $input_budget  $queue_inputs
set_input_delay  {*}$outside -min 0              $queue_inputs

# ---------------------------------------------------------------- fill beats
set fill_inputs [get_ports fill_*]
set_input_delay  {*}$outside -max $input_budget  $fill_inputs
set_input_delay  {*}$outside -min 0              $fill_inputs

# ---------------------------------------------------------------- flush and status
set_input_delay  {*}$outside -max $input_budget  [get_ports flush_start]
set_input_delay  {*}$outside -min 0              [get_ports flush_start]
set status_outputs [get_ports {flush_done empty idle}]
set_output_delay {*}$outside -max $output_budget $status_outputs
set_output_delay {*}$outside -min 0              $status_outputs

# ---------------------------------------------------------------- reset and test
# Scan enable and test mode stay free here, so that the flow also times and
# repairs the scan paths, which the shift mode holds by case analysis.
set control_inputs [get_ports {rst_n scan_en test_mode scan_in*}]
set_input_delay  {*}$outside -max $input_budget  $control_inputs
set_input_delay  {*}$outside -min 0              $control_inputs
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0              [get_ports scan_out*]
