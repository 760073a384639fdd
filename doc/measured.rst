Measured loop latency, clock trees and calibration
==================================================

These figures come from the layout built from commit 82043d3 by ``make
signoff SIGNOFF_FLAGS=--release`` in a fresh clone with an empty build
folder, whose RTL is the frozen RTL of commit 66c947e, and from the
release run ``release1_1`` of that layout, which ended in SIGNOFF PASS. They are the
project's own measurements of the targets that the sign-off command does
not judge directly, and the sign-off command's figures of power and drop.

LMS loop latency
----------------

``make lms_loop`` runs the unit bench ``tb/lms_loop_tb.sv`` on
``lms_canceller``. It marks samples entering the cancellation filter and
counts the core edges until the taps take the update made with each
sample's own error, and it checks that every update completes in one cycle.

=================================================  ========  ======
Figure                                             Measured  Target
=================================================  ========  ======
Sample entering the filter to its own tap update   5 edges   7
Cycles per tap update                              1         1
=================================================  ========  ======

The count includes the entry edge and the update edge. With
``+max_latency=4`` the bench fails, and ``make lms_loop_bad`` checks that
it does.

Clock trees
-----------

``make clock_report`` reads the final DEF with the corner SPEFs of the
views, which are the sign-off command's extraction of that DEF, and the constraints of each mode, with 5 % early and late derates.
Insertion is the latest arrival at any sink, and skew the latest late
arrival less the earliest early arrival over the registers, so it includes
the derate on the branches that two registers don't share. Both modes give
the same figures.

========  ======  ========  =============  =========
Clock     Corner  Sinks     Insertion      Skew
========  ======  ========  =============  =========
core_clk  slow    12,841    2.297 ns       0.416 ns
core_clk  fast    12,841    1.010 ns       0.190 ns
axil_clk  slow    170       2.211 ns       0.293 ns
axil_clk  fast    170       0.949 ns       0.140 ns
========  ======  ========  =============  =========

The targets are 2.7 ns of insertion and 0.6 ns of skew at the slow corner,
and release 1.1 aimed at 2.55 ns and 0.45 ns. The insertion of
``core_clk`` meets its target by 0.403 ns and its skew by 0.184 ns. On
release 1.0 (commit 135e233, run ``release1``) the same report read
2.675 ns and 0.544 ns. The gain came from timing every stage on the
parasitics that sign-off extracts, from giving the SRAM capture leaves
their delay before the tree builder runs, and from a trunk of two stages
in place of three (see the run record "Release 1.1: the flow's parasitics
equal to sign-off's, and a core clock tree with margin"). The sinks
include the SRAM clock pins and the clock-gate pins. Each SRAM's ``A_CLK``
arrives at 1.95 to 2.00 ns at the slow corner (0.87 to 0.88 ns at the fast
one). Between each ``A_CLK`` and its 32 read capture flops, which take
``A_DOUT`` directly with no cell in front of them, the skew with derates is
0.34 to 0.35 ns at the slow corner. The flow's final report, whose
extraction equals sign-off's, gives the SRAM read paths 0.43 to 0.44 ns of
setup slack.

``make clock_path`` lists the path to the latest sink stage by stage and
the 16 taps with the arrivals of their sinks. The latest sink (2.297 ns) is
a flop of the element correlator of channel 2 behind a clock gate, below
the tap ``clock_h_1_0_1_0``, which has three balancing buffers in front of
it. The port reaches the taps in 1.05 to 1.59 ns, and the taps' sinks
arrive in 2.08 to 2.30 ns.

The tree of ``scan_en`` in the shift mode, from the flow's final report:
1,862 buffers in 6 levels to 13,005 scan-enable pins, with an insertion of
1.34 to 2.06 ns at the slow corner (0.59 to 0.88 ns at the fast one) and
a setup slack of 26.86 ns and a hold slack of 1.27 ns there (28.44 ns and
0.49 ns at the fast corner).

Calibration
-----------

The convergence figures of the three loops are those of the
specification's Calibration section, from runs of the reference model on
the behavioural modulator source:

=============  ==================================  ===============================
Loop           Acceptance                          Result
=============  ==================================  ===============================
LMS taps       a quarter of the tap rms within     met: from 14,500 to 15,000
               100,000 cycles                      cycles, 0.06 left
Combiner       a quarter of the injected errors    met: offset by 72,704, gain by
               within 400,000 cycles               118,528 cycles at worst
Elements       a quarter of the 1 % errors from    released rounding: met on seeds
               cycle 4,000,000 on, and a perfect   1 to 3 (by 2.8 million cycles),
               DAC within 167,772 LSB              missed with a perfect DAC
                                                   (222,312 LSB); remainder form of
                                                   release 2.1: met (by 2.0 million
                                                   cycles, 103,241 LSB)
Null test      output gain within 0.1 dB, each     gain met: at most 0.0025 dB;
               element set within 167,772 LSB      element sets missed with the
                                                   rounding (214,711 LSB), met with
                                                   the remainder form (98,477 LSB)
=============  ==================================  ===============================

The output spectrum of the Calibration section gains about 29 dB in-band
when the loops are calibrated one after another (-42.3 to -71.6 dBFS on
seed 1).

Power and IR drop
-----------------

The release run ``release1_1`` measured 183.3 mW at the slow corner on the
workload run (47.1 mW of it in the clock tree, 91.7 mW in the sequential
cells, 44.0 mW in combinational cells, 0.4 mW in the SRAMs and 0.13 mW of
leakage), and a static IR drop of 0.10 % (1.10 mV) on ``VDD`` and 0.09 %
(0.99 mV) on ``VSS`` of the block itself, fed on its own TopMetal2 pins,
against the limit of 3 %. Release 1.0 measured 180.1 mW; the 3.2 mW more
are 1.2 mW in the clock tree, 1.5 mW in combinational cells and 0.5 mW in
the flops, with 1.3 % more cell area and 1.7 % more wire (6.07 m). Which
cells took the clock tree's share was not broken down.

Timing
------

The same run read a setup slack of +0.229 ns at the slow corner (the
combinational path from ``s_axil_wvalid`` to ``s_axil_wready``; the worst
``core_clk`` path, in the halfband filter of channel 1, has +0.287 ns) and
a hold slack of +0.095 ns at the fast corner (halfband filter of channel
0), over both modes and three corners, on 88,467 timed endpoints.

Four-channel derivative
-----------------------

These figures come from the release run ``release2_1`` of
``gaibandha_cal_x4`` (commit 75f52ce: the partition rebuilt from the RTL
with the remainder form of the element update, the top level kept from
release 2.0 and refitted, in a fresh clone), and from ``make flat_timing``
in the same run on both levels' final netlists with the sign-off command's
SPEFs, the partition's read once for each of its four copies, both modes at
both corners with 5 % derates.

The LMS loop is the same RTL as at the released level, so ``make
lms_loop`` gives the same 5 edges and one cycle a tap update. Flat timing
gives the tap update paths inside each partition, from the canceller's own
flops to its 384 tap flops and their clock gates, +1.040 ns of setup slack
at the slow corner and +0.793 ns of hold slack there (+0.292 ns at the fast
corner), the same in all four copies.

================  ======  ========  =============  =========
Clock             Corner  Sinks     Insertion      Skew
================  ======  ========  =============  =========
core_clk          slow    16,204    2.241 ns       0.529 ns
axil_clk          slow    174       2.113 ns       0.281 ns
================  ======  ========  =============  =========

The ``core_clk`` sinks are the 15,268 flops of the four partitions, the
top level's 928 flops and the eight SRAM clock pins. Over the flops alone
the skew is 0.397 ns. The SRAM clock pins are the earliest sinks, because
each SRAM's ``A_CLK`` leads its capture flops by design, so the skew over
every sink misses the aim of 0.45 ns by 79 ps and meets the limit of
0.6 ns. On the layouts of run ``x4_signoff``, with the partition's first
port budgets, the same measure read 0.492 ns (0.411 ns over the flops).
Inside the partition its own tree reaches its flops in 1.367 to 1.636 ns
from ``clk`` at the slow corner (0.270 ns of skew), within 30 ps of
release 2.0's 1.350 to 1.627 ns, and the top level brings ``core_clk`` to
the four partition clock pins in about 0.6 ns. The insertion and skew are
those of release 2.0, whose extremes lie in the top level.

Setup over both levels is +0.233 ns at the slow corner, on the top level's
combinational path from ``s_axil_wvalid`` to ``s_axil_wready``. Hold is
+0.0925 ns at the fast corner. The paths into the partitions keep +0.471 ns of setup and
+0.406 ns of hold at the slow corner, and those out of them +1.200 ns and
+0.852 ns. Every port budget of the partition is met by the flat slack
through its ports (``make check_port_budgets`` in the same run, worst
margin +0.014 ns on the hold of ``mod_sel``).

The partition's whole sign-off in the release run measured 59.7 mW for
channel 0 on the four-channel workload and 0.219 % of IR drop from its
TopMetal1 pins; the top level's 245.4 mW with the four partitions and
0.146 % from its TopMetal2 pins to its own cells and the partitions' pins,
each against the limit of 1.5 % for its level.
