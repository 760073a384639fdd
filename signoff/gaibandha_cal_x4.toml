# Sign-off configuration of the level gaibandha_cal_x4, the top of the four-channel derivative
include = "signoff/gaibandha_cal_x4.limits.toml"
design = "designs/gaibandha_cal_x4.json"
patience = 4

# The build folder of the layout that is judged (make's BUILD)
[vars]
build = "build/gaibandha_cal_x4"
# The build folder of the partition whose views the top level places
partition = "build/cal_channel"

[files]
synth = "$build/synth/gaibandha_cal_x4.v"
def = "$build/final/gaibandha_cal_x4.def"
gds = "$build/final/gaibandha_cal_x4.gds"

[[mode]]
name = "func"
sdc = ["constraints/gaibandha_cal_x4_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gaibandha_cal_x4_shift.sdc"]

# Scan ports, which the specification budgets only through the shift period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan_en is held low in functional mode, and in shift mode the tester moves it with the scan
# inputs for each capture cycle
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 10.0]

# Functional ports keep their functional budgets in shift mode
[[timing.port]]
name = ["mod_sel*", "pn_out*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

[[timing.port]]
name = ["s_axil_*"]
modes = ["shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

# Outputs and inputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["m_axis_tkeep[0]", "m_axis_tkeep[1]", "m_axis_tkeep[2]", "m_axis_tkeep[3]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the lower word of a beat is always a sample, and the slave answers only OKAY (00) or SLVERR (10)"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wdata[23]",
    "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers are word-addressed, and no register has a field in data bits 23 or 28 to 31"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The hardened channel, placed four times, with the views of its own build and its whole
# sign-off run
[[macro]]
name = "cal_channel"
lef = "$partition/views/cal_channel.lef"
gds = "$partition/views/cal_channel.gds"
lib = { slow = "$partition/views/cal_channel_slow.lib", typical = "$partition/views/cal_channel_typ.lib", fast = "$partition/views/cal_channel_fast.lib" }
report = "build/signoff/cal_channel/report.json"

# Reset pins enter their domains only through reset_sync
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axil_rst_n"]
modes = ["func"]
reason = "each reset pin passes a two-flop synchronizer of its own clock for assertion and release"

# In scan_mode the synchronizers are bypassed, so the pins drive the clears directly
[[crossing]]
scheme = "other"
from = ["core_rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "scan shift holds scan_mode high, and reset_sync passes the pin straight through for test"

# Frozen against release 2.0
# Release 2.2 keeps release 2.0's top level, refitted with release 2.1's partition views, and
# adds the three gates that reset CONTROL's adapt bits to 0 (eco/control_reset). The start is
# release 2.0's final DEF, which make frozen_start builds from the release's commit (04d0f52).
[frozen]
start = "build/frozen_start/gaibandha_cal_x4.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 2.2 changes the top level's logic by three AND gates in front of the adapt registers of CONTROL, placed in free sites beside them with every start cell locked"

# Goals of the change
# No start cell may move or go. The added cells are the three gates. The rerouted nets are
# their three outputs, the three D nets that they take over, the reset net that they join,
# and 12 nets near them that the detailed router moved to make room.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "nets_rerouted"
max = 19

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top level's own scan chains are stitched by location after global placement, and its ports join the partitions' chains"

[power]
workload = "test=workload"
