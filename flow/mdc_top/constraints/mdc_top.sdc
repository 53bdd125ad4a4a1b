# ============================================================================
# mdc_top.sdc : functional-mode constraints of mdc_top, in ps and fF
# ============================================================================
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clocks
create_clock -name clk        -period 1111  [get_ports clk]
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
# Functional mode: scan shift off and the reset synchronizers in circuit.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# With one line buffer a slice holds both bits of fwb_buf at 0, and its
# abstract has no arc from them. The constants are stated here, so that the
# registers they feed are not left unconstrained.
set_case_analysis 0 [get_pins {u_slice*/fwb_buf[*]}]

# ---------------------------------------------------------------- port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set west_inputs  [get_ports -filter "direction == input"  west_*]
set west_outputs [get_ports -filter "direction == output" west_*]
set east_inputs  [get_ports -filter "direction == input"  east_*]
set east_outputs [get_ports -filter "direction == output" east_*]

# Chains 0 to 19 run on clk and chain 20 on sensor_clk.
set clk_scan_in  {}
set clk_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend clk_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}

set_load 4 $west_outputs
set_load 8 $east_outputs
set_load 4 [get_ports scan_out*]

# ---------------------------------------------------------------- clk: west interface
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 400 $west_inputs
set_input_delay  {*}$outside -min 0   $west_inputs
set_output_delay {*}$outside -max 400 $west_outputs
set_output_delay {*}$outside -min 0   $west_outputs

# ---------------------------------------------------------------- clk: east interface
set_input_delay  {*}$outside -max 550 $east_inputs
set_input_delay  {*}$outside -min 0   $east_inputs
set_output_delay {*}$outside -max 550 $east_outputs
set_output_delay {*}$outside -min 0   $east_outputs

# ---------------------------------------------------------------- clk: scan chains 0 to 19
set_input_delay  {*}$outside -max 400 $clk_scan_in
set_input_delay  {*}$outside -min 0   $clk_scan_in
set_output_delay {*}$outside -max 400 $clk_scan_out
set_output_delay {*}$outside -min 0   $clk_scan_out

# ---------------------------------------------------------------- sensor_clk: scan chain 20
set outside [at_mean_arrival sensor_clk]
set_input_delay  {*}$outside -max 400 [get_ports {scan_in[20]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[20]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[20]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[20]}]

# ---------------------------------------------------------------- resets
# rst_n and sensor_rst_n are asserted asynchronously and enter two-stage
# synchronizers. The zero input delay only gives each pin an arrival, so
# that the bound of one clk period below is timed. The bound keeps each pin
# close to its synchronizer, and no hold check applies to an asynchronous
# input.
set_input_delay 0 -clock clk        [get_ports rst_n]
set_input_delay 0 -clock sensor_clk [get_ports sensor_rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1111 -ignore_clock_latency -from [get_ports sensor_rst_n]
set_false_path -hold -from [get_ports sensor_rst_n]

# ---------------------------------------------------------------- clk and sensor_clk crossings
# The sensor code and count cross by a toggle handshake and are held stable
# until the clk side has seen the toggle through two flip-flops. Bounding
# every crossing path to one clk period lets the held word settle before the
# capture, and hold between the unrelated clocks has no meaning.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks sensor_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks sensor_clk] -to [get_clocks clk]

# SENSOR_EN and the acknowledge toggle reach sensor_clk synchronizers.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks sensor_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks sensor_clk]
