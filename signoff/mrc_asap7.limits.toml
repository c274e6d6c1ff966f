# Chiavari-MRC on ASAP7: the specification's limits.
kind = "block"
kit = "asap7"

# Ceiling on synthesised cells: twice the planned 46,000, because synthesis
# settings alone move the count by half. The planned size is tracked by the
# project's own count.
cells = 92000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Functional clock, 900 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# Scan shift clock, 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Sample interface: the upstream buffer sits next door (40%).
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0
against = "mean"

# LLR interface: the decoder sits across a channel (45%).
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
against = "mean"

# Clock, reset and scan ports in the functional mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0
against = "mean"

# Every port in the scan shift mode.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
against = "mean"

# Throughput: one symbol per 8 cycles.
[[goal]]
figure = "bench_cycles_per_ksym"
max = 8000

# Outline frozen at RTL freeze: 62% utilization of the final standard cells at 1.2:1,
# core 113.88 x 94.90 um inside 1.08 um margins, die 116.04 x 97.06 um.
[[goal]]
figure = "die_area_um2"
max = 11264
