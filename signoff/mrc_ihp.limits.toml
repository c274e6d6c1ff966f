# Chiavari-MRC on IHP SG13G2: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"

# Ceiling on synthesised cells: twice the planned 30,000, because synthesis
# settings alone move the count by half. The planned size is tracked by the
# project's own count.
cells = 60000

[limits]
ir_drop_pct = 3.0

# TopMetal2 is left to the chip.
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clock, 183 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 5.464
uncertainty_ns = [0.050, 0.165]

# Scan shift clock, 25 MHz.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.050, 0.165]

# Sample interface: the upstream buffer sits next door (40%).
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 2.18]
output_ns = [0.0, 2.18]
driver = "sg13g2_buf_2"
load_ff = 10.0
against = "mean"

# LLR interface: the decoder sits across a channel (45%).
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 2.46]
output_ns = [0.0, 2.46]
driver = "sg13g2_buf_2"
load_ff = 25.0
against = "mean"

# Clock, reset and scan ports in the functional mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.18]
output_ns = [0.0, 2.46]
driver = "sg13g2_buf_2"
load_ff = 10.0
against = "mean"

# Every port in the scan shift mode.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_2"
load_ff = 25.0
against = "mean"

# Throughput: one symbol per 6 cycles.
[[goal]]
figure = "bench_cycles_per_ksym"
max = 6000

# Outline frozen at RTL freeze: 62% utilization of the final standard cells at 1.2:1,
# core 1,299.70 x 1,083.08 um inside 7.56 um margins, die 1,314.82 x 1,098.20 um.
[[goal]]
figure = "die_area_um2"
max = 1443940
