Release 1.0: the outline in the limits, a wider setup margin, and the release run
================================================================================

The locked limits of the level ``gaibandha_cal`` now hold the outline fixed
at RTL freeze as a goal on ``die_area_um2`` (3,600,000 to 3,606,000 um2;
die 2118.24 x 1701.00 um = 3,603,126 um2). The project's copy was made equal
to the locked one in commit 2ed3222, and ``signoff lock`` passed.

Whole run on the earlier settings (run ``full7``)
------------------------------------------------------

``make signoff`` ran in a fresh clone of commit 2ed3222 with an empty build
folder, from 04:33 to 05:53 UTC on 2026-12-25. The clone stood beside the
lock folder, so the ``lock`` check ran and passed; in ``full6`` it had
been not applicable. The final DEF and every figure equalled those of
``full6``, and the die area goal was judged::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gaibandha_cal: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check that ``make signoff`` runs passed (``make signoff`` exited
with 0). ``make check_views`` and the release run were not made on this
build, because the layout below replaced it.

Clock report with one corner a session
--------------------------------------

The clock report loads both corners into one session. A divided clock such
as ``axil_clk`` can then get the slow corner's latency up to its divider at
the fast corner as well. On the build of ``full7`` the report was run
once more with only the fast corner loaded and once with only the slow one
(a copy of ``scripts/clock_report.tcl`` with the corner list taken from the
environment; the copy is not committed). Its 16 figure lines at each corner
(insertion and skew of each clock and mode, and each SRAM's ``A_CLK`` line)
equalled those of the two-corner session by ``diff``, ``axil_clk`` at the
fast corner included (1.119 ns of insertion, 0.145 ns of skew), so the
report was left as it is.

Trials: balance step together with the rebalancing
---------------------------------------------------

``full6`` left setup at the slow corner 21 ps in hand. The run record
"Closure stage, and the whole sign-off from a fresh clone" had found that a
balance step of 0.11 ns in the clock-tree stage gave +0.226 ns of setup but
2.720 ns of ``core_clk`` insertion (``trial1``), before the closure stage
rebalanced the taps; the two were not tried together. Both trials below
started from the placement of the frozen layout, built again from the
clock-tree stage on, on 8 threads, and were judged by ``signoff run --only
parasitics,slack,electrical,routing,clocks`` and ``make clock_report`` on
the views' SPEFs (the sign-off command's parasitics).

``trial3``: balance step 0.11 ns, insertion aim 2.66 ns. The closure stage
found the taps' sinks from 2.193 to 2.690 ns and removed one balancing
buffer (tap ``clock_h_0_1_1_1``, 2.690 to 2.563 ns). The next tap stood at
2.658 ns, under the aim, so the stage stopped there. Sign-off's slack check
read setup +0.230 ns and hold +0.079 ns; the clock report read ``core_clk``
insertion 2.687 ns and skew 0.517 ns at the slow corner, with routing of
the touched nets adding 0.029 ns to the latest sink.

``trial4``: as ``trial3``, with the insertion aim lowered to 2.62 ns. The
stage removed six balancing buffers (taps ``clock_h_0_1_1_1``,
``clock_h_0_1_1_0``, ``clock_h_1_1_0_1``, ``clock_h_1_0_1_0``,
``clock_h_1_1_1_1`` and ``clock_h_0_1_0_0``, each 0.12 to 0.13 ns
earlier), but the latest sink before routing stayed at 2.658 ns. The
stage skips, without a line in its log, a tap with no balancing buffer in
front of it and a tap whose change would take the skew past its aim. Of
the 16 taps only ``clock_h_0_1_0_1`` is driven straight from the H-tree
(read from the clock-tree stage's DEF). The stage did not print which of
the two held the 2.658 ns tap back, nor which tap that was. Once routed, the insertion came to 2.675 ns, the skew to
0.544 ns, setup to +0.184 ns and hold to +0.077 ns; global routing ended
with no overflow, and the wire was 4 % shorter. ``runs/signoff.csv`` was
recorded again from this build with ``--only
bench,size,placement,routing,slack,power,exceptions,constrained --record``
(run ``rec7``; 180.1 mW).

``trial4`` is better than ``full6`` on setup (+0.184 against +0.021
ns) and on insertion (2.675 against 2.679 ns), and worse on skew (0.544
against 0.503 ns, against a limit of 0.6 ns). Its settings were committed
(135e233: ``tap_balance_step`` 0.11, ``closure_insertion_aim`` 2.62). To
lower the insertion further, the tap that stays latest needs a faster
path in the H-tree itself; that was not tried.

Release run from a fresh clone (run ``release1``)
-------------------------------------------------

``make signoff`` now takes ``SIGNOFF_FLAGS`` (commit d688227), so that its
whole run can be the release run on the build that it has just made. ``make
signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 135e233
with an empty build folder, from 05:52 to 06:37 UTC on 2026-12-25. The
final DEF was byte for byte that of ``trial4``. The release run ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_sample=8 synth_cells=1.2297e+05 die_area_um2=3.6031e+06
      core_area_um2=3.5212e+06 cell_area_um2=2.125e+06 wire_length_um=5.9701e+06
      power_mw=180.06 period_ns=6.25 setup_slack_ns=0.18379 hold_slack_ns=0.077381
      timed_endpoints=88467 exceptions=7 excepted_endpoints=25994 max_delays_ns=26.25
    SIGNOFF PASS gaibandha_cal: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff/pending`` was empty. Every own check that ``make signoff`` runs
after it passed (``make signoff`` exited with 0): TopMetal2 spacing, the
four-state reset on the RTL and on the final netlist, the reset crossings,
the clock report on the views' SPEFs (``core_clk`` 2.675 ns of insertion
and 0.544 ns of skew at the slow corner, ``axil_clk`` 2.430 ns and 0.335
ns), equivalence of the RTL, the synthesized and the final netlist, the scan
shift through 16 chains of 12,311 flops, and the LMS loop bench (5 edges)
with its bad bound. ``make check_views check_views_bad`` then passed on the
same build (06:43 to 06:44 UTC, the views being built already): the view
SDC of each mode equal on 1,616 slacks, 776 Liberty port figures a corner
within 10 ps (worst 3.7 ps, ``s_axil_wready`` at the slow corner), the LEF
pins, and each check failing on its bad input. ``runs/release1_signoff.txt``
holds the run's check lines.

What differed from ``full6``:

* the ``lock`` check ran and passed, and ``goals`` judged the die area;
* with ``--release`` the DRC check left the kit's extra rules out ("the
  kit's extra rules were not run: this is a release of over 10,000
  cells") and ended 22 minutes into the run, against 62 in
  ``full7``. They were run on the same build without ``--release``
  (``signoff run signoff/gaibandha_cal.toml --only drc``, run
  ``release1_drc``, 06:43 to 07:31 UTC on 4 threads): ``PASS drc 3 of 3
  items passed, 2927 s``, with no note of rules left out (notes: the SRAMs
  are black boxes; density was not checked);
* the ``rtl`` check rested 1,622 of its 37,977 compare points on random
  cycles (1,610 before);
* the worst setup path is now in the element correlator of channel 0
  (``u2_error[1]`` to ``step[19]``), +0.184 ns.

=========================  ============  ============
Figure                     full6         release1
=========================  ============  ============
Setup, slow (ns)           +0.021        +0.184
Hold (ns)                  +0.074        +0.077
core_clk insertion, slow   2.679 ns      2.675 ns
core_clk skew, slow        0.503 ns      0.544 ns
axil_clk insertion, slow   2.567 ns      2.430 ns
Power (mW)                 182.4         180.1
IR drop, VDD               0.10 %        0.11 %
Wire (m)                   6.229         5.970
Global route overflow      1             0
Placed cells               140,021       139,710
Balancing buffers          55 / 51       51 / 45
=========================  ============  ============

Balancing buffers are counted in the DEF of the clock-tree stage and in the
final DEF (``full7``'s build stands for ``full6``, whose final DEF
it equals).
