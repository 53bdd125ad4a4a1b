# ============================================================================
# mdc_top.toml : sign-off configuration of the top level
# ============================================================================
include = ["signoff/mdc_top.limits.toml", "signoff/mdc_top.bumps.toml"]
design  = "designs/mdc_top.json"

[vars]
top   = "build/mdc_top/results/asap7/mdc_top/eco"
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

# ---------------------------------------------------------------- sensor views
# views/make_tsensor_views.py writes them; make mdc_top-views-built writes
# them again under build/ for this comparison.
[[rebuilt]]
committed = "views/mdc_tsensor*.lib"
built     = "build/tsensor_views/mdc_tsensor*.lib"

[[rebuilt]]
committed = "views/mdc_tsensor.lef"
built     = "build/tsensor_views/mdc_tsensor.lef"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis; the RTL ties scan_out low"

# ---------------------------------------------------------------- tied and unread ports
[[allow]]
what   = "constant_output"
names  = ["east_req_hdr[1]", "east_req_hdr[2]", "east_req_hdr[3]", "east_req_hdr[4]", "east_req_hdr[5]"]
reason = "east requests are memory reads and writes with meta_field 3 and meta_value 0 (Interface Specification, section 3.1)"

[[allow]]
what   = "constant_output"
names  = ["east_req_hdr[13]", "east_req_hdr[14]", "east_req_hdr[15]", "east_req_hdr[16]", "east_req_hdr[17]", "east_req_hdr[18]", "east_req_hdr[19]", "east_req_hdr[20]", "east_req_hdr[21]"]
reason = "tag[15:7] of an east request is zero, since the tag carries the outstanding-table index in tag[6:0] (Interface Specification, section 3.1)"

[[allow]]
what   = "constant_output"
names  = ["east_req_hdr[68]", "east_req_hdr[69]", "east_req_hdr[70]", "east_req_hdr[71]", "east_req_hdr[72]", "east_req_hdr[73]", "east_req_hdr[74]", "east_req_hdr[75]", "east_req_hdr[76]", "east_req_hdr[77]", "east_req_hdr[78]", "east_req_hdr[79]", "east_req_hdr[80]", "east_req_hdr[81]", "east_req_hdr[82]", "east_req_hdr[83]", "east_req_hdr[84]", "east_req_hdr[85]", "east_req_hdr[86]", "east_req_hdr[87]", "east_req_hdr[88]", "east_req_hdr[89]", "east_req_hdr[90]", "east_req_hdr[91]", "east_req_hdr[92]", "east_req_hdr[93]", "east_req_hdr[94]", "east_req_hdr[95]"]
reason = "bits 95:68 of a request header are reserved and written as 0 (Interface Specification, section 3.1)"

[[allow]]
what   = "constant_output"
names  = ["west_rsp_hdr[1]", "west_rsp_hdr[22]", "west_rsp_hdr[23]", "west_rsp_hdr[24]", "west_rsp_hdr[25]", "west_rsp_hdr[26]", "west_rsp_hdr[27]", "west_rsp_hdr[28]", "west_rsp_hdr[29]", "west_rsp_hdr[30]", "west_rsp_hdr[31]"]
reason = "responses are data or completions, so opcode bit 1 is 0, and bits 31:22 are reserved and written as 0 (Interface Specification, section 3.2)"

[[allow]]
what   = "unread_input"
names  = ["east_rsp_hdr[2]", "east_rsp_hdr[3]", "east_rsp_hdr[22]", "east_rsp_hdr[23]", "east_rsp_hdr[24]", "east_rsp_hdr[25]", "east_rsp_hdr[26]", "east_rsp_hdr[27]", "east_rsp_hdr[28]", "east_rsp_hdr[29]", "east_rsp_hdr[30]", "east_rsp_hdr[31]"]
reason = "the cache keeps the metadata itself and ignores meta_value from DRAM, and bits 31:22 are reserved and ignored on input (Interface Specification, section 3.2)"

[[allow]]
what   = "unread_input"
names  = ["west_req_hdr[84]", "west_req_hdr[85]", "west_req_hdr[86]", "west_req_hdr[87]", "west_req_hdr[88]", "west_req_hdr[89]", "west_req_hdr[90]", "west_req_hdr[91]", "west_req_hdr[92]", "west_req_hdr[93]", "west_req_hdr[94]", "west_req_hdr[95]"]
reason = "bits 95:84 carry wdata[63:52] of a configuration write, above every register's widest field (bits 51:6 of META_BASE), and are reserved in memory requests (Interface Specification, sections 3.1 and 5)"

# ---------------------------------------------------------------- faults
# Each command must also pass on a clean copy, where no build has run, so
# every build writes its damaged file under build/faults and then moves it
# over the input that the command reads.

# four_state.py: credit start-up counter without reset
[[fault]]
name    = "credit_startup_reset"
build   = """
python3 tests/faults/drop_register_reset.py rtl build/faults/rtl mdc_west_in.sv startup && \
mv build/faults/rtl/mdc_west_in.sv rtl/mdc_west_in.sv"""
command = "python3 tests/four_state/four_state.py rtl --out build/faults/four_state"
says    = "MISS west_req_crd: unknown"
release = true

# run_flat.sh: u_slice2's fill_valid net slowed
# Every resistor of the top's net into u_slice2/fill_valid is scaled by
# 10,000, so that flat timing completes and misses setup at the slice's
# fill beat clock gate behind that port. A session that cannot time the
# design fails too, but prints no violation line.
[[fault]]
name    = "slice_input_net_slowed"
build   = """
mkdir -p build/faults && \
python3 tests/faults/scale_spef_net.py build/mdc_top/results/asap7/mdc_top/eco/6_final.spef build/faults/6_final.spef u_slice2/fill_valid 10000 && \
mv build/faults/6_final.spef build/mdc_top/results/asap7/mdc_top/eco/6_final.spef"""
command = """
FLAT_TOP_NETLIST=build/mdc_top/results/asap7/mdc_top/eco/6_final.v \
FLAT_TOP_SPEF=build/mdc_top/results/asap7/mdc_top/eco/6_final.spef \
FLAT_SLICE_NETLIST=build/mdc_slice/results/asap7/mdc_slice/base/6_final.v \
FLAT_SLICE_SPEF=build/mdc_slice/results/asap7/mdc_slice/base/6_final.spef \
FLAT_PARASITICS="flow extraction" \
tests/flat_timing/run_flat.sh SS build/faults/flat_timing func"""
says    = "violation setup u_slice2 at u_slice2/u_fill.u_beat_gate.u_icg/ENA"
release = true
needs   = ["build/mdc_top/results/asap7/mdc_top/eco/6_final.v",
           "build/mdc_top/results/asap7/mdc_top/eco/6_final.spef",
           "build/mdc_slice/results/asap7/mdc_slice/base/6_final.v",
           "build/mdc_slice/results/asap7/mdc_slice/base/6_final.spef"]

# run_budgets.sh: the top's net into u_slice1/lkp_tag[20] slowed
# Every resistor of that net is scaled by 10,000 in a copy of the top's
# SPEF, so that the budget check times the lookup inputs past their budget.
[[fault]]
name    = "budget_lookup_net_slowed"
build   = """
mkdir -p build/faults && \
python3 tests/faults/scale_spef_net.py build/mdc_top/results/asap7/mdc_top/eco/6_final.spef build/faults/6_final.spef u_slice1/lkp_tag[20] 10000 && \
mv build/faults/6_final.spef build/mdc_top/results/asap7/mdc_top/eco/6_final.spef"""
command = """
BUDGET_TOP_NETLIST=build/mdc_top/results/asap7/mdc_top/eco/6_final.v \
BUDGET_TOP_SPEF=build/mdc_top/results/asap7/mdc_top/eco/6_final.spef \
BUDGET_SLICE_NETLIST=build/mdc_slice/results/asap7/mdc_slice/base/6_final.v \
BUDGET_SLICE_SPEF=build/mdc_slice/results/asap7/mdc_slice/base/6_final.spef \
tests/budgets/run_budgets.sh both build/faults/budgets"""
says    = "MISS  lkp_valid"
release = true
needs   = ["build/mdc_top/results/asap7/mdc_top/eco/6_final.v",
           "build/mdc_top/results/asap7/mdc_top/eco/6_final.spef",
           "build/mdc_slice/results/asap7/mdc_slice/base/6_final.v",
           "build/mdc_slice/results/asap7/mdc_slice/base/6_final.spef",
           "build/mdc_slice/results/asap7/mdc_slice/base/mdc_slice_slow.lib",
           "build/mdc_slice/results/asap7/mdc_slice/base/mdc_slice_fast.lib"]

# check_targets.py: tap cell in the sensor halo
[[fault]]
name    = "sensor_halo"
build   = """
mkdir -p build/faults && \
openroad -python -no_init tests/faults/damage_targets.py sensor_halo build/mdc_top/results/asap7/mdc_top/eco/6_final.odb build/faults/6_final.odb && \
mv build/faults/6_final.odb build/mdc_top/results/asap7/mdc_top/eco/6_final.odb"""
command = "openroad -python -no_init tests/check_targets.py top build/mdc_top/results/asap7/mdc_top/eco/6_final.odb build/mdc_slice/results/asap7/mdc_slice/base/6_final.odb"
says    = "MISS    damage_halo_tap"
release = true
needs   = ["build/mdc_top/results/asap7/mdc_top/eco/6_final.odb",
           "build/mdc_slice/results/asap7/mdc_slice/base/6_final.odb"]
