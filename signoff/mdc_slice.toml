# ============================================================================
# mdc_slice.toml : sign-off configuration of the cache slice
# ============================================================================

# The port budget set is a file of its own, since the slice's SDC and the
# top's budget check read it too.
include = ["signoff/mdc_slice.limits.toml", "signoff/mdc_slice.budgets.toml"]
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

# ---------------------------------------------------------------- faults
# Each command must also pass on a clean copy, where no build has run, so
# every build writes its damaged file under build/faults and then moves it
# over the input that the command reads.

# scan_shift.py: chain 2 enable tied low
# The flow's own netlist is read, since build/checks holds one only after
# make scan-shift has run.
[[fault]]
name    = "scan_enable_tied_low"
build   = """
mkdir -p build/faults && \
python3 tests/faults/break_scan_chain.py build/mdc_slice/results/asap7/mdc_slice/base/6_final.v build/faults/mdc_slice.v enable && \
mv build/faults/mdc_slice.v build/mdc_slice/results/asap7/mdc_slice/base/6_final.v"""
command = "python3 tests/scan_shift/scan_shift.py slice build/mdc_slice/results/asap7/mdc_slice/base/6_final.v --out build/faults/scan_shift"
says    = "MISS chain 2:"
release = true
needs   = ["build/mdc_slice/results/asap7/mdc_slice/base/6_final.v"]

# check_targets.py: slice core a tenth lower
[[fault]]
name    = "slice_utilization"
build   = """
mkdir -p build/faults && \
openroad -python -no_init tests/faults/damage_targets.py utilization build/mdc_slice/results/asap7/mdc_slice/base/6_final.odb build/faults/6_final.odb && \
mv build/faults/6_final.odb build/mdc_slice/results/asap7/mdc_slice/base/6_final.odb"""
command = "openroad -python -no_init tests/check_targets.py slice build/mdc_slice/results/asap7/mdc_slice/base/6_final.odb"
says    = "MISS  slice utilization"
release = true
needs   = ["build/mdc_slice/results/asap7/mdc_slice/base/6_final.odb"]
