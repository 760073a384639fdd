# Sign-off configuration of the level cal_channel, the hardened receive channel of gaibandha_cal_x4
include = "signoff/cal_channel.limits.toml"
design = "designs/cal_channel.json"
patience = 2

# The build folder of the layout that is judged (make's BUILD)
[vars]
build = "build/cal_channel"

[files]
synth = "$build/synth/cal_channel.v"
def = "$build/final/cal_channel.def"
gds = "$build/final/cal_channel.gds"

[[mode]]
name = "func"
sdc = ["constraints/cal_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cal_channel_shift.sdc"]

# Port budgets
# Each budget is the part of a path that lies outside the partition, counted from the mean
# core_clk arrival at the registers as at the top level. The partition's clock tree is built to
# the same insertion delay as the top level's own registers, so that mean is common to both.
#
# Each one is the top level's share as make check_port_budgets measured it on the signed-off
# layouts of both levels (run x4_signoff), with at least 0.2 ns added, where the first
# estimates were short.
# mod_sel and pn_out: the specification's 2.5 ns at the die pin, then the top level's port
# buffer and wire to the partition (2.877 ns measured).
# Configuration, rst_n: a register of the top level launches them, with up to 0.5 ns of
# clock-to-output, and buffers carry them along the channel above the partitions for up to
# 2.4 mm (within 2.5 ns, measured).
# sample, sample_valid: channel 0's sample_valid reaches the chirp buffers of every column
# across the die (3.851 ns measured).
# read_data: axil_regs takes it at the left edge, up to 2.4 mm away (3.868 ns measured).
[[timing.port]]
name = ["mod_sel*", "pn_out"]
modes = ["func", "shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["adapt_*", "elem_shift*", "lms_shift*", "offset_shift*", "gain_shift*", "pn_enable", "pn_seed*", "read_index*"]
modes = ["func", "shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["sample*"]
modes = ["func", "shift"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["read_data*"]
modes = ["func", "shift"]
output_ns = [0.0, 4.2]

# Scan ports: in functional mode a budget keeps them constrained (3.121 ns measured). In shift
# mode the tester's 10 ns of the top level, then the top level's wire and buffers to the
# partition's pins (12.368 ns measured), and 2 ns of the top level's scan_en tree. Its scan
# data can reach a partition up to 0.1 ns ahead of the mean clock arrival (7 ps measured). The reset
# pin does not move while the tester shifts.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [-0.1, 12.8]
output_ns = [0.0, 12.8]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.0, 10.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Frozen against release 2.0
# Release 2.1 re-hardens the partition for a new element update in the place that the top level
# of release 2.0 gave it, so its ports, pins, pin order and outline must stay those of release
# 2.0's partition. No routed database is committed: make frozen_start builds that layout again
# from the release's commit (04d0f52).
[frozen]
start = "build/frozen_start/cal_channel.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 changes the partition's logic inside the place and pins that release 2.0's top level gave it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the partition's scan chains are stitched by location after global placement"

[power]
workload = "test=workload"
