# ============================================================================
# mdc_slice.budgets.toml : slice port budget set
# ============================================================================
# One set for all four placements, read by sign-off, by the slice's SDC and
# by the top's budget check. Each figure counts from the mean clock arrival
# at the slice's own registers. An input's pair is its earliest and latest
# arrival, an output's the SDC's minimum and maximum output delay. The
# groups after the default are tighter than it, as sign-off requires: no
# later minimum above the default's and no later maximum below it. Each is
# derived in Delphinus-MDC Integration Notes, section 9.1.
#
# Scan enable and test mode are held by case analysis in both modes, so
# they are timed in neither and take the default.

# ---------------------------------------------------------------- func
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.015, 0.667]
output_ns = [0.000, 0.667]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# lookup requests
[[timing.port]]
name      = ["lkp_valid", "lkp_entry*", "lkp_set*", "lkp_tag*", "lkp_word*", "lkp_field*", "lkp_read", "lkp_update", "lkp_value*", "lkp_replay", "lkp_retry", "lkp_bypass", "lkp_release", "lkp_pend*"]
modes     = ["func"]
input_ns  = [0.015, 0.815]

# lookup credit
[[timing.port]]
name      = ["lkp_crd"]
modes     = ["func"]
output_ns = [-0.050, 0.667]

# results and installs
[[timing.port]]
name      = ["res_*", "inst_*", "open_ok"]
modes     = ["func"]
output_ns = [-0.062, 0.667]

# fill and writeback queue
[[timing.port]]
name      = ["fwb_valid", "fwb_write", "fwb_buf*", "fwb_line*"]
modes     = ["func"]
output_ns = [-0.062, 0.667]

# queue pop
[[timing.port]]
name      = ["fwb_pop"]
modes     = ["func"]
input_ns  = [0.000, 0.667]

# writeback data
[[timing.port]]
name      = ["wb_valid", "wb_data*"]
modes     = ["func"]
output_ns = [-0.030, 0.805]

# writeback pull
[[timing.port]]
name      = ["wb_pull"]
modes     = ["func"]
input_ns  = [0.000, 0.667]

# fill beats
[[timing.port]]
name      = ["fill_*"]
modes     = ["func"]
input_ns  = [-0.007, 0.757]

# flush start
[[timing.port]]
name      = ["flush_start"]
modes     = ["func"]
input_ns  = [-0.015, 0.667]

# flush and idle status
[[timing.port]]
name      = ["flush_done", "empty", "idle"]
modes     = ["func"]
output_ns = [-0.030, 0.667]

# reset
[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_ns  = [-0.020, 0.667]

# scan inputs, timed to the scan input of the first flop with scan off
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.000, 0.782]

# scan outputs
[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.000, 0.737]

# ---------------------------------------------------------------- shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.015, 2.000]
output_ns = [0.000, 2.000]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# lookup requests
[[timing.port]]
name      = ["lkp_valid", "lkp_entry*", "lkp_set*", "lkp_tag*", "lkp_word*", "lkp_field*", "lkp_read", "lkp_update", "lkp_value*", "lkp_replay", "lkp_retry", "lkp_bypass", "lkp_release", "lkp_pend*"]
modes     = ["shift"]
input_ns  = [0.015, 2.000]

# lookup credit
[[timing.port]]
name      = ["lkp_crd"]
modes     = ["shift"]
output_ns = [-0.050, 2.000]

# results and installs
[[timing.port]]
name      = ["res_*", "inst_*", "open_ok"]
modes     = ["shift"]
output_ns = [-0.062, 2.000]

# fill and writeback queue
[[timing.port]]
name      = ["fwb_valid", "fwb_write", "fwb_buf*", "fwb_line*"]
modes     = ["shift"]
output_ns = [-0.062, 2.000]

# queue pop
[[timing.port]]
name      = ["fwb_pop"]
modes     = ["shift"]
input_ns  = [0.000, 2.000]

# writeback data
[[timing.port]]
name      = ["wb_valid", "wb_data*"]
modes     = ["shift"]
output_ns = [-0.030, 2.000]

# writeback pull
[[timing.port]]
name      = ["wb_pull"]
modes     = ["shift"]
input_ns  = [0.000, 2.000]

# fill beats
[[timing.port]]
name      = ["fill_*"]
modes     = ["shift"]
input_ns  = [-0.007, 2.000]

# flush start
[[timing.port]]
name      = ["flush_start"]
modes     = ["shift"]
input_ns  = [-0.015, 2.000]

# flush and idle status
[[timing.port]]
name      = ["flush_done", "empty", "idle"]
modes     = ["shift"]
output_ns = [-0.030, 2.000]

# reset
[[timing.port]]
name      = ["rst_n"]
modes     = ["shift"]
input_ns  = [-0.020, 2.000]

# scan inputs, which the top feeds from its own scan input ports
[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.000, 2.500]

# scan outputs
[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.000, 2.500]
