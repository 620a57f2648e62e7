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
hold = { scan_en = 0, test_mode = 0, "u_xcorr/scan_in*" = 0 }
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after global placement, behind the test-mode multiplexers of the RTL; the stitch also drives the partition's scan inputs from the top's chain sections, which the partition reads only while scan_en is high"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join scan chain sections of different clock trees"

# Clock-domain crossings
# The ring's status readback (u_ring.status_snapshot into u_ring.frame) has no entry. It
# follows no scheme, since ring_clk loads the snapshot with no synchronized select.

# Capture FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.g_pointer_sync[*].u_write_sync.d_reg", "u_capture.g_pointer_sync[*].u_read_sync.d_reg"]
reason = "Gray-coded FIFO pointers, one arx_sync per bit"

[[crossing]]
scheme = "qualified"
from = ["u_capture.fifo_word[*][*]_reg"]
reason = "the core reads an entry only while the synchronized write pointer shows it written"

# ADC pins shared with scan
# adc_data[3:0] also carry scan_in, and the maximum delay on that scan path makes them
# look asynchronous.
[[crossing]]
scheme = "other"
from = ["adc_data[0]", "adc_data[1]", "adc_data[2]", "adc_data[3]"]
to = ["u_capture.fifo_word[*][*]_reg"]
reason = "ADC data pins, held to 4 to 18 ns against the clock of the capture flops like the other twelve bits"

# Register ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.frame_toggle_reg"]
reason = "frame-end toggle into the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow[*]_reg"]
reason = "the shadow changes only at a frame end, and the core copies it on the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.toggle_seen_reg"]
reason = "the core's acknowledge of a frame end, back into the ring domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_snapshot[*]_reg"]
to = ["u_ring.frame[*]_reg"]
reason = "the snapshot changes only with the core's acknowledge, and the ring loads it once the synchronized acknowledge equals its own frame toggle"

# Memory BIST handshake
[[crossing]]
scheme = "synchroniser"
from = ["mbist_request_reg", "mbist_done_reg"]
reason = "BIST request level from the TAP, and the done level back to it"

# The status bits are held from before done rises until the next run or rst_n, and are
# read only with done, which is bit 0 of the same capture.
[[crossing]]
scheme = "other"
from = ["mbist_status[*]_reg", "buf_fail_addr[*]_reg", "decim_fail_addr[*]_reg", "decim_fail_reg",
    "mf_fail_reg", "mf_fail_port_reg", "snr_fail_reg",
    "u_bufbank.g_macro[*].u_collar.fail_reg", "u_bufbank.g_macro[*].u_collar.fail_port_reg"]
to = ["u_tap.data_shift[*]_reg"]
reason = "BIST status, stable while done is high and flagged valid by the synchronized done bit"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "soft_reset_reg", "bist_busy_reg"]
to = ["u_sys_rst_sync.*", "u_dp_rst_sync.*", "u_adc_rst_sync.*", "u_ring_rst_sync.*"]
modes = ["func"]
reason = "asserted asynchronously and released through arx_reset_sync in each domain"

# In scan capture the reset synchronizers pass rst_n straight through, and the tester
# drives it against core_clk like a scan input.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "raw reset passed through the synchronizers in scan capture, driven by the tester against core_clk"

# trst_n resets the TAP directly, as IEEE 1149.1 defines it. Released with tms high, the
# controller stays in Test-Logic-Reset, where every TAP register reloads its reset value.
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "asynchronous TAP reset of IEEE 1149.1, released with tms high so that no TAP register changes"

# Boundary register
[[crossing]]
scheme = "other"
from = ["adc_clk", "adc_valid", "adc_tag", "adc_data", "core_clk", "rst_n", "ring_clk", "ring_en", "ring_din"]
to = ["u_boundary.*", "bsr_tdo_reg"]
reason = "boundary cells sample the input pads on tck; the board holds them in EXTEST, and a SAMPLE of a live pin is a snapshot"

[[crossing]]
scheme = "other"
from = ["host_clk_core_reg", "host_valid_core_reg", "host_sync_core_reg", "host_data_core[*]_reg",
    "u_boundary.g_output[*].u_drive.data_in_reg"]
to = ["u_boundary.*"]
reason = "boundary cells sample what the core drives onto the output pads, a snapshot taken by SAMPLE"

# _88364_ is ir[1]. It resets to one, so synthesis maps it to a reset flop between two
# inverters and leaves it unnamed, and its number follows the netlist (_88884_ up to
# release 1.1, _88618_ on run 19, _88364_ from the RTL of run 20 on: a non-scan flop on
# tck whose SCD and SCE are tied low).
[[crossing]]
scheme = "other"
from = ["u_tap.ir[*]_reg", "_88364_", "u_boundary.g_output[*].u_drive.g_output.hold_reg"]
to = ["host_valid", "host_sync", "host_data", "ring_dout"]
reason = "EXTEST drives the output pads from the update stages, and the board samples them on tck"

# Once ring_en is named for its boundary cell, the check takes all its paths as
# asynchronous, although the board drives it 50 ns after ring_clk (core_clk in test modes).
[[crossing]]
scheme = "other"
from = ["ring_en"]
to = ["u_ring.*"]
reason = "ring enable, a board input timed 50 ns after the ring clock like ring_din"

# In scan capture the host_data[3:0] pads carry chain ends, and boundary scan holds only
# with test_mode low. The chain ends are the free core flops nearest the test
# multiplexers beside the east pads (flow/scan_stitch.tcl), which from run 19 on are the
# four host data registers.
[[crossing]]
scheme = "other"
from = ["host_data_core[0]_reg", "host_data_core[1]_reg", "host_data_core[2]_reg", "host_data_core[3]_reg"]
to = ["u_boundary.*"]
modes = ["capture"]
reason = "scan chain ends seen by the boundary cells, which are not used in test mode"

# Scan links
[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_xcorr.scan_in"]
reason = "lockup latches into the partition's chain heads, read only in shift while scan_en is high"

# Power
# Release 1.1 drew 102.9 mW at the typical corner over the bench's workload, and clock
# gating at the top is to recover a fifth of it.
[[goal]]
figure = "power_mw"
max = 82
