# Correlator partition
include = "signoff/arx_xcorr.limits.toml"
design = "designs/arx_xcorr.json"

[vars]
build = "build"

[files]
synth = "$build/arx_xcorr/1_synth.v"
odb = "$build/arx_xcorr/8_final.odb"
gds = "$build/arx_xcorr/8_final.gds"

# Corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[mode]]
name = "func"
sdc = ["flow/arx_xcorr.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/arx_xcorr.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/arx_xcorr.sdc"]

# Scan capture
# Capture runs the partition on the 25 MHz scan clock, so its functional paths are timed
# for setup and hold at that period.
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Port budgets
# Every port is registered on both sides, so each crossing is one period from register
# to register. The top's share is 5 ns, because its side runs from the spine to the
# partition's pin edge, while the partition's port registers stand beside its pins and
# need the remaining 3.4 ns. The same figures hold in every mode.
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
input_ns = [0.1, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in*"
input_ns = [0.1, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "xc_valid"
input_ns = [0.1, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "xc_first"
input_ns = [0.1, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "xc_last"
input_ns = [0.1, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "xc_ref*"
input_ns = [0.1, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "xc_test*"
input_ns = [0.1, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "xc_lag_base*"
input_ns = [0.1, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "xc_channel*"
input_ns = [0.1, 5.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 5.0]
load_ff = 10

[[timing.port]]
name = "xc_delay_*"
output_ns = [0.0, 5.0]
load_ff = 10

[[timing.port]]
name = "xc_busy"
output_ns = [0.0, 5.0]
load_ff = 10

# Scan
# The floorplan swaps in the scan flops and placement stitches the chains, so the
# synthesized netlist has neither. Functional mode holds scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join scan chain sections of different clock trees"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no test-mode logic of its own, since its lane clock gate is opened by scan_en; the port stays so that its abstract keeps the planned interface"
