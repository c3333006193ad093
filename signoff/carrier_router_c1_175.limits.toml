# Carrier channelizing router, stepping C1 (175 MHz-capable successor of C0), 175 MHz speed grade: the specification's limits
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
period_ns = 5.714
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

# Drop-in for stepping C0: C0's die of 3356.16 x 858.06 um, one die for all three grades
[[goal]]
figure = "die_area_um2"
max = 2880000

[[goal]]
figure = "die_width_um"
min = 3356.0
max = 3356.4

[[goal]]
figure = "die_height_um"
min = 857.9
max = 858.2

# Standard cells as C0's, within 1.6% for the sizing that 175 MHz asks
[[goal]]
figure = "cell_area_um2"
max = 1170000

# Workload power at stepping C0's power per MHz of the 137.5 MHz grade, on the same bench and window
[[goal]]
figure = "power_mw"
max = 70.6
