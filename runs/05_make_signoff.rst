Whole sign-off from a clean build
=================================

``make signoff`` removed ``build/gaibandha_cal``, built every stage again from
synthesis to the GDS and the views, ECO included, ran the whole sign-off
(``signoff run signoff/gaibandha_cal.toml -j 8``) and then the project's own
checks. It took 72 min 47 s, of which the build took 5 min 12 s:

========== ======== ========== ========
Stage      Time     Stage      Time
========== ======== ========== ========
synth      11 s     eco        19 s
floorplan  1 s      finish     10 s
place      18 s     GDS merge  67 s
cts        148 s    views      10 s
route      28 s
========== ======== ========== ========

Sign-off passed 27 checks and failed three::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 6 constant outputs not listed under [[allow]] ...: m_axis_tkeep[0], ...
            fail unread_input: 9 unread inputs not listed under [[allow]] ...: s_axil_araddr[0], ...
    FAIL  rtl          5 of 6 items passed
            fail registers: 3009 of 9015 registers' next states differ from the RTL: g_channel[0].u_channel.u_element_correlator.g_update[0].u_estimate.g_byte[0].value[0], ...
    ERROR record       0 of 1 items passed
    figures: ... setup_slack_ns=0.10121 hold_slack_ns=0.075122 power_mw=203.52

None of the three comes from the layout. The equivalence of the final netlist
with the synthesized one passed (``equiv``), so the ``rtl`` miss lies between
the RTL and synthesis. The constant and unread ports are those of the RTL, and
``record`` needs a run with ``--record`` whose row is committed. Placement,
routing, antennas, grid, IR drop, DRC, LVS and every timing check passed.

The project's own checks all passed:

==================== =============================================================
Check                Result
==================== =============================================================
tm2_spacing          67 TopMetal2 shapes, none wider than 5 um
xcheck               no control output unknown after reset (RTL only)
reset_crossings      212 crossing registers reset through their D input only
clock_report         core_clk 2.36 ns insertion, 0.45 ns skew (slow); 0.97 and 0.19 (fast)
==================== =============================================================

The clock report read the corner SPEFs of the views. At the slow corner each
SRAM's A_CLK (2.02 to 2.09 ns) stays within 0.40 ns of its capture flops, and
axil_clk reached 2.17 ns insertion with 0.24 ns skew.
