# ============================================================================
# mdc_slice.toml : sign-off configuration of the cache slice
# ============================================================================

include = "signoff/mdc_slice.limits.toml"
design  = "designs/mdc_slice.json"

[vars]
slice = "build/mdc_slice/results/asap7/mdc_slice/base"

[files]
synth = "$slice/1_2_yosys.v"
odb   = "$slice/6_final.odb"
gds   = "$slice/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/mdc_slice/constraints/mdc_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/mdc_slice/constraints/mdc_slice_shift.sdc"]

# ---------------------------------------------------------------- port budgets
# One set for all four placements: the top takes 60% of the period outside
# every port in functional mode.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.667]
output_ns = [0.0, 0.667]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---------------------------------------------------------------- macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# ---------------------------------------------------------------- structure
[[allow]]
what   = "constant_output"
names  = ["fwb_buf"]
reason = "the slice is built with one line buffer (LINE_BUFFERS = 1), so the buffer index, two bits wide at the interface, is always 0"

# ---------------------------------------------------------------- scan
[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0 }
stage  = "layout"
reason = "flip-flops become scan flip-flops at the floorplan and are stitched after global placement"

# The slice is tested where it stands, by the top's bench, so the bench
# build needs the top's own macros too.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "mdc_tsensor"
model = ["tb/mdc_tsensor_stimulus.sv", "rtl/models/mdc_tsensor.sv"]
