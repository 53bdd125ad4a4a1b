# ============================================================================
# mdc_top_shift.sdc : scan-shift constraints of mdc_top, in ps and fF
# ============================================================================
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clocks
create_clock -name clk        -period 10000 [get_ports clk]
create_clock -name sensor_clk -period 10000 [get_ports sensor_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The stall-buffer register file has a typical view only, so it carries 10%
# in place of the 5% that the slow and fast corners already cover.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ---------------------------------------------------------------- mode
# Scan shift: every scan flip-flop takes its scan input, and the reset
# synchronizers are bypassed so that the tester drives the resets directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# With one line buffer a slice holds both bits of fwb_buf at 0, and its
# abstract has no arc from them. The constants are stated here, so that the
# registers they feed are not left unconstrained.
set_case_analysis 0 [get_pins {u_slice*/fwb_buf[*]}]

# ---------------------------------------------------------------- port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 4 [get_ports -filter "direction == output" west_*]
set_load 8 [get_ports -filter "direction == output" east_*]
set_load 4 [get_ports scan_out*]

# Chains 0 to 19 run on clk and chain 20 on sensor_clk.
set clk_inputs  [get_ports -filter "direction == input"  {west_* east_* rst_n}]
set clk_outputs [get_ports -filter "direction == output" {west_* east_*}]
for {set chain 0} {$chain < 20} {incr chain} {
  lappend clk_inputs  [get_ports "scan_in\[$chain\]"]
  lappend clk_outputs [get_ports "scan_out\[$chain\]"]
}
set sensor_inputs  [get_ports {sensor_rst_n scan_in[20]}]
set sensor_outputs [get_ports {scan_out[20]}]

# ---------------------------------------------------------------- clk ports
# The tester drives rst_n synchronously in test mode, so it is timed as data.
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 2000 $clk_inputs
set_input_delay  {*}$outside -min 0    $clk_inputs
set_output_delay {*}$outside -max 2000 $clk_outputs
set_output_delay {*}$outside -min 0    $clk_outputs

# ---------------------------------------------------------------- sensor_clk ports
set outside [at_mean_arrival sensor_clk]
set_input_delay  {*}$outside -max 2000 $sensor_inputs
set_input_delay  {*}$outside -min 0    $sensor_inputs
set_output_delay {*}$outside -max 2000 $sensor_outputs
set_output_delay {*}$outside -min 0    $sensor_outputs

# ---------------------------------------------------------------- clk and sensor_clk crossings
# No chain mixes the two clocks, and the tester drives them from separate
# pins. The functional handshake paths stay bounded to one shift period,
# and hold between the unrelated clocks has no meaning.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks sensor_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks sensor_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sensor_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks sensor_clk]
