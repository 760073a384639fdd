Layout of the frozen RTL at the frozen outline
==============================================

The RTL was frozen at 66c947e (122,977 cells) and the outline derived once
from it: core 2098.08 um by 1678.32 um at 62.9 %. The first build at that
outline (``make finish views``, flow of commit 75ee34d) stopped in global
routing with one track of overflow in the middle column::

    violation type: Vertical congestion
    comment: capacity:8 usage:9 congestion:1
    bbox = (799.2000, 1317.6000) - (806.4000, 1324.8000)
    Error: route.tcl, 55 global route leaves an overflow of 1 tracks

The first pass had routed with no overflow, but the frozen netlist has
9,400 more cells in about the same area, so the routing demand rose. A
strip of 55 % density under the SRAM band, more rounds of the global
router, padding of the LMS cancellers' cells, regions of equal width and a
placement density of 0.70 each moved the hot gcell but left one or two
tracks over, in the middle column each time, and the router reported that
every such edge still had free tracks. Keeping 20 % of the tracks of
Metal2 to Metal5 in hand, in place of 30 %, gave no overflow and a routed
design with 0 violations (commit c68ccfe).

That build failed the project's floorplan check: at 70 % density the
legalizer had pushed three read capture flops 25 to 27 um from their
``A_DOUT`` pins. The capture flops now stay fixed through legalization
(commit 25af3b1), which also improved the placement's setup from -0.73 to
-0.21 ns. With that placement one gcell edge at the top left corner of the
logic stayed one track over, with Metal2 and Metal4 at 15 % and even at
10 %. Detailed routing is now allowed to start from up to two tracks of
overflow against the adjusted capacity (commit 8406933), and it ends with
no violation and no antenna violation.

The 32-bit accumulator form of the element update (907c10f) was not built:
its netlist of 135,691 cells needs 67.9 % of the frozen core, which the
floorplan refuses above 66 %.

The layout was built into ``build/captest/gaibandha_cal`` and signed off
as run ``full4`` with ``--record``.

=========================  ============  ============  ============
Figure                     full2         First build   full4
=========================  ============  ============  ============
Synthesized cells          113,626       122,977       122,977
Core (um)                  2102.9 x      2098.08 x     2098.08 x
                           1682.1        1678.32       1678.32
Global route overflow      0             1             1
Router violations          0             not routed    0
Flow setup / hold (ns)     0.17 / 0.07   not routed    0.01 / 0.05
core_clk insertion, slow   2.477 ns      not routed    2.694 ns
core_clk skew, slow        0.506 ns      not routed    0.489 ns
=========================  ============  ============  ============

The whole run ended ``SIGNOFF FAIL gaibandha_cal (not signed off): 28
passed; failed: slack``::

    FAIL  slack        38 of 39 items passed, 270 s
            fail setup/func/slow_1p08V_125C: -0.1396 ns (at least 0),
            g_channel[2].u_channel.u_halfband_2.phase[0]$_DFF_PN0_/Q to
            g_channel[2].u_channel.u_halfband_2.acc[25]$_DFF_PN0_/D;
            25 of 25512 endpoints miss, by 1.213 ns in all
    figures: ... power_mw=182.26 setup_slack_ns=-0.1396 hold_slack_ns=0.063038

The flow's own final report, on nominal extraction, had +0.01 ns, and
continuous integration on a clean clone read -0.05 ns at the routing stage.
The earlier layout of commit c68ccfe (capture flops free to move, 20 % on
every layer) had passed ``slack`` in an interrupted whole run, so the
margin is small either way. The miss is listed in ``signoff/pending`` and
is open: the next step is an ECO round on the routed database with the
sign-off parasitics. The project's own checks pass on this layout: clock
report, TopMetal2 spacing, four-state reset on the RTL and the final
netlist, reset crossings, the view checks, equivalence of the final
netlist, and the scan shift through all 16 chains.

Note also that the insertion of ``core_clk`` rose by 0.22 ns, to 6 ps under
its limit. Its cause was not looked into.
