# Specification limits of the level gaibandha_cal_x4, the top of the four-channel derivative,
# which holds four copies of the hardened partition cal_channel

kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the top's own planned size of about 6,000 cells, the partitions aside
cells = 12000

# Core and AXI4-Lite clocks are divided from one source with aligned edges
related_clocks = [["core_clk", "axil_clk"]]

# The top's share of the 3 % drop: from the die's pins to the partitions' pins and its own cells
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

# Scan shift at 25 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["axil_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

# Port budgets in functional mode
[[timing.port]]
name = ["mod_sel*", "pn_out*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: one sample every 8 cycles per channel
[[goal]]
figure = "bench_cycles_per_sample"
max = 8.0

# Outline fixed from the first synthesis of the derivative: die 2435.04 x 1954.26 um,
# 1.25:1, 63 % starting utilization
[[goal]]
figure = "die_area_um2"
min = 4755000
max = 4762000

# Power and IR drop are judged at the slow corner, where the targets stand
[power]
corner = "slow_1p08V_125C"
