# ============================================================================
# mdc_top.toml : sign-off configuration of the top level
# ============================================================================
include = ["signoff/mdc_top.limits.toml", "signoff/mdc_top.bumps.toml"]
design  = "designs/mdc_top.json"

[vars]
top   = "build/mdc_top/results/asap7/mdc_top/base"
slice = "build/mdc_slice/results/asap7/mdc_slice/base"

[files]
synth = "$top/1_2_yosys.v"
odb   = "$top/6_final.odb"
gds   = "$top/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["flow/mdc_top/constraints/mdc_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/mdc_top/constraints/mdc_top_shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name  = "mdc_tsensor"
lef   = "views/mdc_tsensor.lef"
lib   = { slow = "views/mdc_tsensor_ss.lib", typical = "views/mdc_tsensor_tt.lib", fast = "views/mdc_tsensor_ff.lib" }
model = ["tb/mdc_tsensor_stimulus.sv", "rtl/models/mdc_tsensor.sv"]

[[macro]]
name = "mdc_slice"
lef  = "$slice/mdc_slice.lef"
gds  = "$slice/6_final.gds"
lib  = { slow = "$slice/mdc_slice_slow.lib", typical = "$slice/mdc_slice_typ.lib", fast = "$slice/mdc_slice_fast.lib" }

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asserted asynchronously at the pin, taken through the two-stage reset synchronizer of the clk domain"

[[crossing]]
scheme = "reset"
from   = ["sensor_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously at the pin, taken through the two-stage reset synchronizer of the sensor_clk domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "sensor_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers and the tester drives the resets synchronously to their clocks"

[[crossing]]
scheme = "synchroniser"
from   = ["u_frontend.u_config.sensor_enable"]
reason = "CTRL.SENSOR_EN is a static level, taken into sensor_clk through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sensor_if.request", "u_sensor_if.acknowledge"]
reason = "toggle handshake between the sensor_clk and clk sides, each toggle through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sensor_reset_sync.sync"]
reason = "the clk side learns of a sensor reset through a two-stage synchronizer and clears its captured reading"

[[crossing]]
scheme = "qualified"
from   = ["u_sensor_if.held_code", "u_sensor_if.held_count"]
reason = "held stable from the request toggle until the acknowledge returns; captured only when the synchronized request differs from the acknowledge"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis; the RTL ties scan_out low"
