kind = "block"
kit = "ihp-sg13g2"

# twice the planned 33,500 standard cells of the wear revision with change 1; the 140 MHz grade's netlist, laid out in another outline
cells = 67000

[timing]
# crossings and asynchronous inputs: one core period of the 140 MHz grade
max_delay_ns = 7.142

# core clock, 140 MHz grade (7.142 ns, at least 140 MHz)
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.25]

# APB clock, 50 MHz, asynchronous to the core
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# scan shift, 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# pixel streams, receivers adjacent
[[timing.port]]
name = ["cam0_*", "cam1_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# IMU link
[[timing.port]]
name = ["imu_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

# point stream, DMA across the die
[[timing.port]]
name = ["pts_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 50

# APB3 on pclk
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

# clocks, resets, test and scan ports, and every port in shift
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# one line per camera every 2,048 cycles of the 140 MHz clock, sustained
[[goal]]
figure = "bench_line_cycles"
max = 2048

# last pixel of a line to its first corrected point
[[goal]]
figure = "bench_latency_cycles"
max = 112

# the tall slot: about 1 wide to 1.3 tall, no larger than the base outline
[[goal]]
figure = "die_area_um2"
max = 3646923

# power at the sustained workload, typical corner: the 140 MHz grade's 22.66 mW with 5% for a longer clock trunk
[[goal]]
figure = "power_mw"
max = 24.0
