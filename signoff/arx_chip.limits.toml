# Promontory-ARX top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 40000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Clocks: shift-mode entries first, since the first match binds
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 69.56
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "host_clk"
modes = ["shift"]
period_ns = 320.0
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = "adc_clk"
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "tck"
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

# Shift mode: scan inputs on the ADC data pads, scan outputs on the host data pads
[[timing.port]]
name = "adc_data[0]"
modes = ["shift"]
input_ns = [4.0, 18.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "adc_data[1]"
modes = ["shift"]
input_ns = [4.0, 18.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "adc_data[2]"
modes = ["shift"]
input_ns = [4.0, 18.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "adc_data[3]"
modes = ["shift"]
input_ns = [4.0, 18.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "host_data[0]"
modes = ["shift"]
output_ns = [0.0, 30.0]
load_ff = 10000

[[timing.port]]
name = "host_data[1]"
modes = ["shift"]
output_ns = [0.0, 30.0]
load_ff = 10000

[[timing.port]]
name = "host_data[2]"
modes = ["shift"]
output_ns = [0.0, 30.0]
load_ff = 10000

[[timing.port]]
name = "host_data[3]"
modes = ["shift"]
output_ns = [0.0, 30.0]
load_ff = 10000

# Functional mode: ADC interface against adc_clk
[[timing.port]]
name = "adc_valid"
modes = ["func"]
input_ns = [4.0, 18.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "adc_tag*"
modes = ["func"]
input_ns = [4.0, 18.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [4.0, 18.0]
driver = "sg13g2_buf_4"

# Host interface against the forwarded host_clk
[[timing.port]]
name = "host_valid"
modes = ["func"]
output_ns = [0.0, 30.0]
load_ff = 10000

[[timing.port]]
name = "host_sync"
modes = ["func"]
output_ns = [0.0, 30.0]
load_ff = 10000

[[timing.port]]
name = "host_data*"
modes = ["func"]
output_ns = [0.0, 30.0]
load_ff = 10000

# Register ring against ring_clk
[[timing.port]]
name = "ring_en"
modes = ["func"]
input_ns = [0.0, 50.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_din"
modes = ["func"]
input_ns = [0.0, 50.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_dout"
modes = ["func"]
output_ns = [0.0, 40.0]
load_ff = 10000

# Test access port against tck
[[timing.port]]
name = "tms"
modes = ["func"]
input_ns = [0.0, 50.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tdi"
modes = ["func"]
input_ns = [0.0, 50.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tdo"
modes = ["func"]
output_ns = [0.0, 50.0]
load_ff = 10000

# Clock, reset and test inputs: board driver only
[[timing.port]]
name = "core_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "adc_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tck"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "trst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

# Forwarded host clock into the board's load
[[timing.port]]
name = "host_clk"
load_ff = 10000

# Throughput and memory test time
[[goal]]
figure = "bench_symbol_rate_ksps"
min = 62.5

[[goal]]
figure = "bench_bist_cycles"
max = 12000

# Outline fixed at RTL freeze: a 2,328.48 um square core at 53% placed utilization
# inside a 3,054.24 um square die
[[goal]]
figure = "die_area_um2"
max = 9328382
