# Specification limits of the level cal_channel, the hardened receive channel of the
# four-channel derivative gaibandha_cal_x4, placed there four times

kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the planned size of about 39,000 cells a channel
cells = 80000

# The partition's share of the 3 % drop: from its own supply pins to its cells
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

# Scan shift at 25 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

# Outline fixed by its column in the derivative's floorplan: 590.40 x 1542.24 um
[[goal]]
figure = "die_area_um2"
min = 909000
max = 912000

# Power and IR drop are judged at the slow corner, where the targets stand
[power]
corner = "slow_1p08V_125C"
