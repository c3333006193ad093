# Carrier channelizing router, compact outline, 137.5 MHz speed grade: the specification's limits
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

# Compact hub's 2:1 slot, sized at just under 52% starting utilization: one die for both grades
[[goal]]
figure = "die_area_um2"
max = 3024000

[[goal]]
figure = "die_width_um"
min = 2400.0
max = 2460.0

[[goal]]
figure = "die_height_um"
min = 1200.0
max = 1245.0

# Workload power at most the strip's goal, on the same bench and window
[[goal]]
figure = "power_mw"
max = 57.5
