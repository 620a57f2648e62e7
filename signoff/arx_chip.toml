# Chip top with the pad ring, the 11 macros and the hardened correlator
include = "signoff/arx_chip.limits.toml"
design = "design.json"
patience = 3

# The build folder, which make ci moves out of the checkout
[vars]
build = "build"

[files]
synth = "$build/arx_chip/1_synth.v"
odb = "$build/arx_chip/8_final.odb"
gds = "$build/arx_chip/8_final.gds"

# The pads' Liberty sits beside the standard cells' at each corner
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["flow/arx_chip.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/arx_chip.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/arx_chip.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v", "tb/models/arx_sram_model_core.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v", "tb/models/arx_sram_model_core.v"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v", "tb/models/arx_sram_model_core.v"]

# The top is laid out on the abstract of the placed partition, whose obstructions cover
# every routing layer over it. Its timing views are those of the final partition.
[[macro]]
name = "arx_xcorr"
lef = "$build/arx_xcorr/arx_xcorr_place.lef"
gds = "$build/arx_xcorr/8_final.gds"
lib = { slow = "$build/arx_xcorr/arx_xcorr_slow.lib", typical = "$build/arx_xcorr/arx_xcorr_typ.lib", fast = "$build/arx_xcorr/arx_xcorr_fast.lib" }

# Scan capture
# In capture the ADC, ring and core trees all run on the 25 MHz scan clock, so their
# functional paths are synchronous and are timed here for setup and hold. host_clk is
# the same clock divided by eight.
[[timing.clock]]
name = "core_clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "host_clk"
modes = ["capture"]
period_ns = 320.0
uncertainty_ns = [0.05, 0.25]

# Pads in test mode
# In shift and capture the ADC and ring pins are held by the tester to the scan pins'
# budgets against core_clk, since their capture flops run on it. In capture rst_n is
# driven like a scan input too, because the reset synchronizers pass it straight through.
[[timing.port]]
name = "adc_data*"
modes = ["shift", "capture"]
input_ns = [4.0, 18.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "adc_tag*"
modes = ["shift", "capture"]
input_ns = [4.0, 18.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "adc_valid"
modes = ["shift", "capture"]
input_ns = [4.0, 18.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_en"
modes = ["shift", "capture"]
input_ns = [4.0, 18.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_din"
modes = ["shift", "capture"]
input_ns = [4.0, 18.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
modes = ["capture"]
input_ns = [4.0, 18.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "host_data*"
modes = ["shift", "capture"]
output_ns = [0.0, 30.0]
load_ff = 10000

[[timing.port]]
name = "host_valid"
modes = ["shift", "capture"]
output_ns = [0.0, 30.0]
load_ff = 10000

[[timing.port]]
name = "host_sync"
modes = ["shift", "capture"]
output_ns = [0.0, 30.0]
load_ff = 10000

[[timing.port]]
name = "ring_dout"
modes = ["shift", "capture"]
output_ns = [0.0, 30.0]
load_ff = 10000

# The TAP stays on tck in every mode, with its functional budgets.
[[timing.port]]
name = "tms"
modes = ["shift", "capture"]
input_ns = [0.0, 50.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tdi"
modes = ["shift", "capture"]
input_ns = [0.0, 50.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tdo"
modes = ["shift", "capture"]
output_ns = [0.0, 50.0]
load_ff = 10000

# Output pads into the board
# The output pads' Liberty caps their outside pins at about 2.1 pF, while their delay
# tables reach 15 pF and the board load is 10 pF. These pins are held to the tables'
# range instead.
[[timing.macro_pin]]
name = ["u_pad_host_clk/pad", "u_pad_host_valid/pad", "u_pad_host_sync/pad",
    "u_pad_host_data_0/pad", "u_pad_host_data_1/pad", "u_pad_host_data_2/pad",
    "u_pad_host_data_3/pad", "u_pad_host_data_4/pad", "u_pad_host_data_5/pad",
    "u_pad_host_data_6/pad", "u_pad_host_data_7/pad", "u_pad_ring_dout/pad", "u_pad_tdo/pad"]
reason = "the output pads' Liberty caps their pins at about 2.1 pF, while their delay tables reach 15 pF and the board load is 10 pF"

# Scan
# The floorplan swaps in the scan flops and placement stitches the chains, so the
# synthesized netlist has neither. Functional mode holds scan_en low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after global placement, behind the test-mode multiplexers of the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join scan chain sections of different clock trees"
