# Sign-off configuration of release 1.3 of the level gaibandha_cal: the remainder form of the
# element correlator (eco/element_remainder) and the reset value 0 of CONTROL's adapt bits
# (eco/control_reset) as functional ECOs on release 1.1's routed database.
# The locked limits, modes, port budgets, exceptions and inserted logic are the released
# configuration's; the frozen table and the goals are the ECO's own.
include = "signoff/gaibandha_cal.limits.toml"
name = "gaibandha_cal_eco"
design = "designs/gaibandha_cal_eco.json"
patience = 4

# The build folder of the layout that is judged (make's BUILD with DESIGN=gaibandha_cal_eco)
[vars]
build = "build/gaibandha_cal_eco"

# The equivalence check compares the final netlist with the golden netlist: release 1.1's
# synthesis with both changes made at netlist level (eco/element_remainder/golden.tcl), which the
# equivalence tool proves equal to the patched RTL (make equivalence_eco). The patched
# synthesis, the ECO's reference, differs from release 1.1's in the structure of the element
# update's multipliers, and 129 of its points against the routed netlist were still open
# after 900 s; the rtl check compares the final netlist with the patched RTL itself.
[files]
synth = "$build/golden/gaibandha_cal.v"
def = "$build/final/gaibandha_cal.def"
gds = "$build/final/gaibandha_cal.gds"

[[mode]]
name = "func"
sdc = ["constraints/gaibandha_cal_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gaibandha_cal_shift.sdc"]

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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[power]
workload = "test=workload"

# Frozen layout
# Release 1.1's final DEF as make rebuilds it (make released_def checks its sha256). The ECO
# keeps its pins, pin order, outline and clock tree; the new registers are new sinks of the
# clock tree. The top layers carry the power grid and no signal wire.
[frozen]
start = "build/gaibandha_cal/final/gaibandha_cal.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["g_channel*.u_channel.u_element_correlator.u1_shift*", "g_channel*.u_channel.u_element_correlator.u2_remainder*",
    "clkbuf_eco_remainder_*"]
reason = "the 102 registers of the new stage (u1_shift and u2_remainder of each channel) are new sinks of the core clock tree; a new register takes a leaf as deep as its channel's u2_error leaves with a load to spare within 100 um, and where none is left under the fanout limit of 8 (the measure stage finds the u2_error leaves at 7 or 8 loads, and 4 spare loads within 50 um of channel 2's registers, for its 34) the change adds leaf buffers (clkbuf_eco_remainder_*) as siblings of u2_error leaves"

# Goals of the ECO
# No start cell may move. The removed cells are the traced cones of the three channels (736,
# 745 and 778 cells) and the 185 repeaters of the element shift's tree that no tap keeps. The
# added cells are the reference's new stage (883, 863 and 927 cells and 34 registers a
# channel), at most 13 clock leaf buffers (one for eight of the 102 registers), the 18
# scan-enable buffers, the timing repair, for which 600 cells (a fifth of the new stage) are
# allowed, and the three gates of CONTROL's reset value. The rerouted nets are the new stage's, the start nets that it joins (u1_error
# outputs, shift taps, clock, reset and scan-enable nets, chain links) and the repair's;
# the change touches 3,116 nets before its repair, and twice that is allowed.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 2444

[[goal]]
figure = "cells_added"
max = 3406

[[goal]]
figure = "nets_rerouted"
max = 8000
