# Carrier channelizing router, 160 MHz speed grade: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Slow edges cost short-circuit power and ageing margin over fifteen years of service
[timing]
max_slew_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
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

# The outline of the 137.5 MHz grade: one die for both grades
[[goal]]
figure = "die_area_um2"
max = 3058600

# The chip's floorplan holds this outline
[[goal]]
figure = "die_width_um"
min = 3457.91
max = 3457.93

[[goal]]
figure = "die_height_um"
min = 884.51
max = 884.53

# Workload power 10% under release 1.3 (run W2), on the same bench and window
[[goal]]
figure = "power_mw"
max = 66.9
