# Carrier channelizing router, stepping C0 with six memories, 137.5 MHz speed grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = ["clk", "pclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["in*", "out*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_sample_period_cycles"
max = 40

[[goal]]
figure = "bench_latency_cycles"
max = 700

# Cost-down slot: 4:1 at 52% starting utilization with six macros, one die for both grades
[[goal]]
figure = "die_area_um2"
max = 2920000

[[goal]]
figure = "die_width_um"
min = 3340.0
max = 3380.0

[[goal]]
figure = "die_height_um"
min = 852.0
max = 866.0

# Standard cells as B0's strip, within 1%
[[goal]]
figure = "cell_area_um2"
max = 1155000

# Workload power no higher than B0's strip, on the same bench and window
[[goal]]
figure = "power_mw"
max = 55.5
