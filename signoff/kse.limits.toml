# KSE, IHP SG13G2, one flat level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# planned size: the requirements' estimate of about 110,000 cells
cells = 110000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
# crossings between clk and ring_clk, and asynchronous inputs
max_delay_ns = 8.928

# clocks: core 112 MHz, ring 25 MHz, scan shift 28 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.928
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.27]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 35.714
uncertainty_ns = [0.05, 0.27]

# ports in functional mode
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 25

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 25

[[timing.port]]
name = "m_axis_tready"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"
load_ff = 25

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"
load_ff = 25

# ports in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_2"
load_ff = 25

# sustained synthesis at LANES = 8: one missing line in 8 x ceil(256/8) x 48 cycles
[[goal]]
figure = "bench_line_cycles"
max = 12288

# outline at 62% utilization of the core less the keep-out, for LANES = 8
[[goal]]
figure = "die_area_um2"
max = 6000000
