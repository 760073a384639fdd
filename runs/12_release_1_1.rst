Release 1.1: the flow's parasitics equal to sign-off's, and a core clock tree with margin
========================================================================================

Release 1.0 met the ``core_clk`` insertion limit of 2.7 ns by 25 ps and the
skew limit of 0.6 ns by 56 ps, at the slow corner with 5 % OCV on sign-off's
parasitics. The flow estimated and extracted every corner at nominal
capacitance with 2 ohm a via cut, where sign-off extracts with the kit's
rules, counts the technology LEF's 20 ohm a cut and scales capacitance by
1.12 at the slow corner and 0.88 at the fast one. The RTL, the constraints
and the locked limits are unchanged in this release.

Parasitics in one place
-----------------------

``flow/parasitics.tcl`` now holds both. For estimates it takes the kit's
figures per length, multiplies each capacitance by the corner's factor for
each scene, and sets each cut layer's resistance to the technology LEF's
(Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm) both for the
estimates and in the database, where the kit's RC settings had written
2 ohm. For extraction, the ECO, closure, finishing and CI stages write the
DEF, extract it with openroad and the kit's rules at nominal
(``flow/extract.tcl``), make one SPEF per corner that differs only in its
``*C_UNIT`` line (1.12 PF, 0.88 PF), time each scene on its corner's file
and read the constraints again, since the port budgets count from the
extracted clock arrivals.

The router's own extractor was tried first with the same rules and cut
resistance. It gave a median of 8.7 % more capacitance per net than
sign-off's extraction, and on the wide clock nets 20 % more capacitance and
30 % less resistance (``clock_h_net``: 0.134 pF and 626 ohm against
0.113 pF and 875 ohm). On the release 1.0 layout it read ``core_clk``
insertion 2.716 ns where sign-off reads 2.675 ns, 41 ps off. The openroad
extraction of the same DEF equals the one that the sign-off command writes
for the typical corner byte for byte, apart from the date line, and took
55 s on one thread.

Correlation on the release 1.0 layout
-------------------------------------

The closure database of the release run ``release1`` (commit 135e233) went
through the finishing stage twice: with that commit's flow ("before") and
with the new one ("after"). The worst slack of each path group comes from
``report_checks -format slack_only`` in the stage's session, sign-off's from
its timing reports of ``release1``. Clock figures are ``make clock_report``
on the finishing stage's SPEF ("before": the one nominal SPEF at both
corners) and on the views' SPEFs (sign-off's).

==============================  ==========  ==========  ==========
Figure (ns)                     Before      After       Sign-off
==============================  ==========  ==========  ==========
Setup, func slow, core_clk      0.2207      0.1832      0.1838
Setup, func slow, axil_clk      0.0226      0.0005      0.2256
Setup, func slow, path delay    1.8271      1.6490      1.6501
Hold, func slow, core_clk       0.2115      0.2228      0.2228
Hold, func slow, axil_clk       0.2220      0.2168      0.4419
Setup, func fast, core_clk      2.6994      2.7453      2.7452
Setup, func fast, axil_clk      0.5383      0.5325      0.6319
Hold, func fast, core_clk       0.0738      0.0776      0.0774
Hold, func fast, axil_clk       0.0603      0.0558      0.1519
Setup, shift slow, path delay   7.7924      7.5470      7.5482
Setup, shift fast, path delay   11.7048     11.8073     11.8075
Hold, shift fast, axil_clk      0.0603      0.0558      0.1134
core_clk insertion, slow        2.549       2.675       2.675
core_clk skew, slow             0.507       0.544       0.544
core_clk insertion, fast        1.103       1.169       1.169
axil_clk insertion, slow        2.308       2.430       2.430
==============================  ==========  ==========  ==========

Every ``core_clk`` and ``path delay`` figure now agrees within 1.2 ps, and
the clock figures are equal, since the SPEFs are. The ``axil_clk`` groups
hold the paths between the register interface's ports, whose budgets count
from a reference register's clock pin. There the flow's timer stays 0.10 to
0.23 ns below sign-off's with identical parasitics: on the path
``s_axil_awvalid`` to ``s_axil_awready`` it takes the reference pin's early,
derated arrival (14.638 ns) at the capture side, where sign-off takes the
late one (14.863 ns). That is a difference between the two timers, not of
parasitics, and it errs on the safe side, so it was left; with one corner
loaded in the session it stayed the same (0.0005 ns).

The latest core_clk path of release 1.0
---------------------------------------

``make clock_path`` on the release build with the views' slow SPEF (the
sign-off command's) gives the path to the latest sink, stage by stage, at
the slow corner with the 5 % derate (cell: the cell's delay; wire: the
delay from its output to the next input, with the net's routed length):

===  ===================================  =============  =====  =====  ==========
#    Cell                                 Master         Cell   Wire   Routed um
===  ===================================  =============  =====  =====  ==========
0    core_clk port                        -              -      0.027  29
1-3  clock_trunk_0 to _2                  sg13g2_buf_16  0.393  0.066  1,782
4    clock_h                              sg13g2_buf_16  0.153  0.025  1,119
5    clock_h_0                            sg13g2_buf_16  0.167  0.020  806
6    clock_h_0_1                          sg13g2_buf_16  0.151  0.014  578
7    clock_h_0_1_0                        sg13g2_buf_16  0.133  0.008  443
8    clock_h_0_1_0_1 (tap)                sg13g2_buf_8   0.115  0.002  35
9    clkbuf_0 (tree builder)              sg13g2_buf_8   0.104  0.002  26
10   clkbuf_1_0_0                         sg13g2_buf_8   0.104  0.002  97
11   clkbuf_2_0_0                         sg13g2_buf_4   0.218  0.010  368
12   clkbuf_3_0__f                        sg13g2_buf_16  0.201  0.023  996
13   clkbuf_leaf_0                        sg13g2_buf_16  0.161  0.010  261
14   clkbuf_leaf_6                        sg13g2_buf_16  0.144  0.012  590
15   clock gate of value[83] (byte 10)    sg13g2_slgcp_1 0.243  0.003  29
16   clkbuf_0 behind the gate             sg13g2_buf_16  0.162  0.001  51
===  ===================================  =============  =====  =====  ==========

The 16 taps of release 1.0 on the same parasitics (arrival at the tap's
input, balancing buffers in front of it, flops below it through buffers
and clock gates with their late arrivals, and the most buffers between the
tap and a flop), in ns:

================  =====  =======  =====  =====  =====  =====  =====
Tap               Input  Balance  Flops  Min    Mean   Max    Depth
================  =====  =======  =====  =====  =====  =====  =====
clock_h_0_0_0_0   1.935  6        463    2.573  2.581  2.591  3
clock_h_0_0_0_1   1.542  3        820    2.481  2.536  2.594  5
clock_h_0_0_1_0   1.414  2        568    2.428  2.482  2.515  7
clock_h_0_0_1_1   1.547  3        736    2.497  2.548  2.606  6
clock_h_0_1_0_0   1.433  2        1030   2.413  2.451  2.506  5
clock_h_0_1_0_1   1.158  0        954    2.524  2.606  2.675  9
clock_h_0_1_1_0   1.424  2        932    2.407  2.480  2.531  6
clock_h_0_1_1_1   1.423  2        1038   2.399  2.458  2.588  6
clock_h_1_0_0_0   1.547  3        631    2.466  2.508  2.547  5
clock_h_1_0_0_1   1.548  3        785    2.476  2.530  2.613  5
clock_h_1_0_1_0   1.548  3        610    2.413  2.459  2.511  5
clock_h_1_0_1_1   1.937  6        463    2.564  2.582  2.597  3
clock_h_1_1_0_0   1.685  4        687    2.457  2.524  2.598  4
clock_h_1_1_0_1   1.421  2        867    2.361  2.426  2.500  6
clock_h_1_1_1_0   1.422  2        750    2.528  2.567  2.598  7
clock_h_1_1_1_1   1.424  2        827    2.356  2.420  2.498  6
================  =====  =======  =====  =====  =====  =====  =====

The 2.675 ns are 2.450 ns of cells and 0.225 ns of wire. From the port to
the outputs of the last H-tree level every tap sees the same 1.14 to
1.15 ns, of which wires are about 0.16 ns, so the Metal4 and Metal5 trunk
at double width is not what makes it late. Below
the taps the 16 trees differed by 0.78 ns before balancing (tap means 1.76
to 2.54 ns at the clock-tree stage): the taps that serve 463 flops and no
clock gate have trees of 3 buffers, the others of 4 to 9, with a clock gate
and a buffer behind it on many paths. The balance then put up to six
``sg13g2_buf_4`` in front of the early taps. The latest tap
``clock_h_0_1_0_1`` had none, so the closure stage could not take one off,
and its tree of 9 levels set the insertion delay. After balancing, the tap
means spread over 0.186 ns (2.420 to 2.606 ns) and the sinks below one tap
over up to 0.15 ns.

The closure stage now writes a line for every tap into its summary
(``closure_tap NAME latest T kept: ...`` with the reason, or
``rebalanced``).

Trials on the clock tree
------------------------

Every trial below is a whole build from the frozen netlist with the new
parasitics (about 15 minutes on 8 threads), judged by ``make clock_report``
on the finishing stage's SPEFs, which equal sign-off's, and by the
finishing stage's slack (its ``core_clk`` figure equals sign-off's). Each
idea was first read on the clock-tree stage's summary (the tap means after
balancing) and then carried to the end, because the routed tree can move
differently from the estimate.

====  ==============================================  =========  =====  ======  ========
Run   Change (on top of the run named)                Insertion  Skew   Setup   Overflow
====  ==============================================  =========  =====  ======  ========
p1    parasitics aligned, nothing else                2.495      0.535  +0.460  0
p2    p1, tree builder's skew bound 0.1 ns for 0.3    2.409      0.552  +0.197  0
p3    p1, SRAM capture delay before the tree          2.404      0.433  +0.182  1
p4    p2 and p3 together                              2.374      0.487  +0.255  0
p5    p3, tap cells resized to even out the step,     2.472      0.501  +0.255  0
      ECO setup margin 0.2 ns
p6    p3, trunk of two stages in place of three       2.297      0.416  +0.287  0
p7    p3, no branch buffer above the taps             2.356      0.482  +0.201  2
====  ==============================================  =========  =====  ======  ========

Insertion and skew are of ``core_clk`` at the slow corner with OCV, in ns,
and setup is the worst ``core_clk`` slack at the slow corner. Aligning the
parasitics alone (p1) took 0.18 ns off the insertion, because placement,
the balance of the taps and repair now see the wires as sign-off does, and
the closure stage found every tap inside its aim.

In p1 and p2 the latest sink was an SRAM read capture flop: the capture
leaves got their delay (an ``sg13g2_buf_2``, for the 0.2 ns lead of
``A_CLK``) only after the tree builder had hung the SRAM root among the
other sinks, so the capture flops ended up to 0.2 ns behind their tap's
flops. With that buffer in place from the start (p3), the builder sees the
time behind the root and feeds it earlier, and the skew fell by 0.1 ns. At
the clock-tree stage of p6 ``A_CLK`` leads its capture flops by 0.15 to
0.16 ns (the balance adds no buffer above 0.15 ns), and the SRAM read paths
keep 0.43 ns of setup slack at the end (0.47 to 0.48 ns in release 1.0).

A tighter skew bound for the tree builder (p2, p4) cut the insertion but
widened the skew; why was not examined. Sizing each tap's cell to even out
the balance step (p5) mostly took smaller cells on the taps' large nets,
and the latest sink came 0.06 ns later. Leaving out the branch buffers just
above the taps (p7) made each of those nets drive four taps; the skew
widened and global routing left an overflow of 2. The ECO setup margin of
p5 gained nothing at the ECO stage (0.181 ns before the repair, 0.176 ns
after). None of these were kept.

The trunk had carried 1.77 mm in three stages of 0.155 ns each, of which
only 0.02 ns was wire. Two stages of about 880 um (p6) took 0.107 ns off
every sink, and with it 17 ps of the derate in the skew. p6 is the
release's tree: insertion 2.297 ns, skew 0.416 ns, ``axil_clk`` 2.211 ns.

The aim in the H-tree was met without changing the non-default rules of its
wires, which were one of the candidate fixes: the trunk and H-tree already route on Metal4 and Metal5
at double width and spacing, and their wires take 0.16 ns of the 1.1 ns
from the port to the taps. The tap ``clock_h_0_1_0_1`` that had no
balancing buffer is no longer the latest (in p6 every tap but three has
one, and the latest sink sits below ``clock_h_1_0_1_0``, behind three).

The ``runs/runs.csv`` rows of the trials give the worst ``core_clk`` setup
slack of the finishing stage (equal to sign-off's for that group) and, for
p3 and p6, the hold slack of a partial sign-off run (``signoff run --only
parasitics,slack,electrical,clocks`` and, for p6, ``power,routing``). That
run read, for p6: setup +0.229 ns, hold +0.095 ns, 183.3 mW on the
workload, 6.07 m of wire; for p3: setup +0.182 ns, hold +0.090 ns.

Release run (``release1_1``)
----------------------------

The settings of p6 were committed (82043d3), and ``make signoff
SIGNOFF_FLAGS=--release`` ran in a fresh clone of that commit beside the
lock folder with an empty build folder, from 10:43 to 11:32 UTC. Its final
DEF equals that of p6 (``cmp``, dates aside). The whole run with the
release bars ended::

    PASS  slack        39 of 39 items passed, 259 s
    PASS  clocks       16 of 16 items passed, 590 s
    PASS  power        4 of 4 items passed, 674 s
    PASS  routing      6 of 6 items passed, 1101 s
    PASS  ir           2 of 2 items passed, 1218 s
    PASS  lvs          10 of 10 items passed, 1243 s
    PASS  drc          3 of 3 items passed, 1300 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gaibandha_cal: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check that ``make signoff`` runs passed (exit 0): ``make
clock_report`` (below), TopMetal2 spacing, the four-state reset on the RTL
and the final netlist, the 212 reset crossings, the equivalence of the
RTL, the synthesized and the final netlist, the scan shift through 16
chains of 12,311 flops, and the LMS loop of 5 cycles with its bad bound of
4. ``make check_views check_views_bad`` passed on the same build: the view
SDC equal on 1,616 slacks a mode, the Liberty models within 4.8 ps (slow)
and 3.5 ps (fast) of flat timing on 776 figures a corner, the LEF pins, and
each check failing on its bad input. The DRC with the kit's extra rules,
without ``--release`` (``signoff run signoff/gaibandha_cal.toml --only drc
-j 4``, run ``release1_1_drc``): ``PASS  drc  3 of 3 items passed, 3305 s``, with only the notes on the SRAM black boxes and on density. ``runs/signoff.csv`` was
recorded again from this build with ``--only
bench,size,placement,routing,slack,power,exceptions,constrained --record``
(run ``rec8``). The excerpt of the run's check lines is
``runs/release1_1_signoff.txt``.

==============================  ===========  ===========  ===========
Figure                          Release 1.0  Release 1.1  Aim
==============================  ===========  ===========  ===========
core_clk insertion, slow (ns)   2.675        2.297        2.55
core_clk skew, slow (ns)        0.544        0.416        0.45
axil_clk insertion, slow (ns)   2.430        2.211        2.55
core_clk insertion, fast (ns)   1.169        1.010
Setup, worst (ns)               +0.184       +0.229       +0.15
Hold, worst (ns)                +0.077       +0.095       +0.05
Power, workload (mW)            180.1        183.3        184
Global route overflow           0            0            0
Router violations               0            0            0
Wire (m)                        5.97         6.07
Cell area (um2)                 2,125,029    2,152,274
Balancing buffers               45           23
IR drop, VDD                    0.11 %       0.10 %       3 %
==============================  ===========  ===========  ===========

Every aim of the release is met. Power is the closest, 0.7 mW under its
aim of 184 mW; the 3.2 mW more than release 1.0 are 1.2 mW in the clock
tree, 1.5 mW in combinational cells and 0.5 mW in the flops. The worst
setup path is now the combinational path between the AXI4-Lite ports
(``s_axil_wvalid`` to ``s_axil_wready``, +0.229 ns); the worst
``core_clk`` path has +0.287 ns.

Not done or not checked: the non-default rules of the trunk and H-tree
were left as they were, since their wires are a small part of the delay;
the H-tree root was not moved; the cause of the wider skew with a tighter
skew bound for the tree builder (p2, p4) was not examined. The flow's timer
still reads the AXI4-Lite port paths 0.10 to 0.23 ns pessimistic against
sign-off's.

Release 1.0 still builds from its commit: ``make finish`` in a fresh clone
of 135e233 (11:55 to 12:05 UTC) gave a final DEF equal to that of
``release1`` (``cmp``, dates aside).

CI (``.ci/run`` on a clean clone of c150950 with an empty ``HOME``)
passed its 11 steps from 12:05 to 12:32 UTC, the flow at full size through
the closure stage, with its extraction by openroad, in 675 s.
