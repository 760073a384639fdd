Closure stage, and the whole sign-off from a fresh clone
========================================================

Run ``full4`` (run record "Layout of the frozen RTL at the frozen outline") failed setup at the slow corner by 0.140 ns
on 25 endpoints in the second halfband filter of channel 2, while the
flow's own final report read +0.01 ns on the same layout.

Cause
-----

Timed with the sign-off command's SPEF (``signoff run --only
parasitics``), the worst path that the ECO stage left at +0.037 ns on the
flow's own extraction came to -0.140 ns. Over 900 endpoints the gap between
the two timings had a mean of 0.05 ns and a largest of 0.28 ns. The worst
paths run through 17 to 35 small gates of the halfband accumulators,
several of which (``a22oi_1``, ``o21ai_1``, ``xnor2_1``) have no larger
size in the library.

When the closure stage was built, the gap was put down to the flow's
extraction reading about 7 % less wire capacitance. A later comparison of
the SPEF files on the layout of commit a039a27 (after the run
``full5`` below) found two other causes, both in how the two
extractions are set up, with the same rules file:

* the flow extracts once at nominal and times the slow and the fast
  corner on that, while the sign-off command scales every capacitance by
  1.12 at the slow corner and 0.88 at the fast one (the SPEF's capacitance
  unit). At nominal the flow's extraction in fact reads 3.5 % more net
  capacitance in all than sign-off's;
* the flow's database counts 2 ohm for each via cut, as the kit's RC
  settings give, while the sign-off command sets the 20 ohm of the
  technology LEF. With 20 ohm set in the flow's session, its resistance on
  the clock nets equalled sign-off's to 0.5 %, against 4.8 times less
  without.

With the slow corner's factor alone the flow's worst setup path on that
layout went from +0.17 ns to -0.01 ns, so the factor accounts for most of
the setup gap; the via resistance mostly delays the clock tree (below).

Trials
------

Each trial started from the ECO stage's database of the frozen layout
(build folder ``build/captest/gaibandha_cal``) and was judged by
``signoff run signoff/gaibandha_cal.toml --only parasitics,slack`` on its
DEF (3 to 4 minutes each). Setup is the worst slack at the slow corner.

=====================================================  ============
Trial                                                  Setup (ns)
=====================================================  ============
None (ECO stage as built)                              -0.140
repair_timing on the sign-off SPEF                     -0.114
repair on own extraction, setup margin 0.2 ns          round undone
Own sizing loop, incremental global and detailed       -0.215
routing
Same, with the routing stage's layer adjustments       -0.128
Second round of the same on its own result             -0.432
Own sizing, every signal net routed again              -0.191
Same, margin 0.3 ns, clock nets kept where no cell     -0.176
moved
Same, legalized right after sizing, before the hold    **+0.104**
repair (the closure stage)
=====================================================  ============

``repair_timing`` on the sign-off SPEF stopped after 11 resizes, since it
times each resized cell's nets on estimated wires. On the flow's own
extraction the repair's round was taken back by the repair itself. The
trials with incremental routing left 11 to 13 tracks of overflow with
detours round the halfband filters. In the trials without the early
legalization, the hold repair placed overlapping upsized cells anew, up to
80 um away (one cell moved from y = 1292.8 um to 1213.4 um, and its net
grew from 4 fF to 20 fF).

The closure stage
-----------------

``make closure`` (``flow/closure.tcl``, commit 00fa0b0) starts from the
ECO stage. A rule of the Makefile first makes the sign-off SPEF of both
corners of the ECO stage's DEF with ``signoff run ... --only
parasitics``. The stage then times the design on those SPEFs, sizes up the
cells (flops excluded) along each path with less than 0.3 ns of setup
slack one at a time, keeps a change where that path gains at least 5 ps,
and takes back a path's changes if the worst slack gets worse. It then
legalizes, repairs hold without placing cells again, removes every signal
wire and every clock net's wire where one of its cells moved, and routes
globally and in detail with the routing stage's steps
(``flow/routing.tcl``).

On the frozen layout the stage sized up 953 cells and kept the wires of
3,152 clock nets; global routing ended with 2 tracks of overflow against
the adjusted capacity (the flow allows 2), the detailed router with 0
violations and 0 antenna violations, and the flow's own final report with
a setup slack of +0.14 ns on ``core_clk``. Sign-off checks of that layout
(``--only bench,size,placement,routing,slack,power,exceptions,constrained
--record``, run ``rec_closure``) read setup +0.104 ns and hold +0.083 ns
(``runs/signoff.csv``), and the pending row of setup was removed.

Whole sign-off from a fresh clone (run ``full5``)
-----------------------------------------------------

``make signoff`` ran in a fresh clone of commit a039a27 (whose RTL,
constraints and flow are those of commits 00fa0b0 and 20472ba) with an
empty build folder. The flow rebuilt every stage to the GDS in about 11 minutes and
the closure stage again sized up 953 cells, kept the wires of 3,152 clock
nets and ended with 2 tracks of overflow, 0 router violations and 0
antenna violations. The whole sign-off run that followed ended::

    SIGNOFF PASS gaibandha_cal: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    figures: bench_cycles_per_sample=8 synth_cells=1.2297e+05 die_area_um2=3.6031e+06
      core_area_um2=3.5212e+06 cell_area_um2=2.132e+06 wire_length_um=6.2482e+06
      power_mw=182.04 period_ns=6.25 setup_slack_ns=0.10386 hold_slack_ns=0.083194
      timed_endpoints=88467 exceptions=7 excepted_endpoints=25994 max_delays_ns=26.25

    PASS  slack        39 of 39 items passed, 298 s
    PASS  drc          3 of 3 items passed, 3497 s
    PASS  lvs          10 of 10 items passed, 1099 s
    PASS  ir           2 of 2 items passed, 1071 s
    PASS  record       16 of 16 items passed, 0 s

The worst setup path is now in the first halfband filter of channel 0
(``u_halfband_1.u_even_line ... value[15]`` to ``acc[19]``), at +0.104 ns.
The figures equal those recorded from the captest build of the same
layout, and the ``record`` check found them unchanged. The project's own
checks that ``make signoff`` runs after the sign-off all passed: TopMetal2
spacing, the four-state reset on the RTL and on the final netlist, the
reset crossings, the clock report (``core_clk`` insertion 2.691 ns and
skew 0.480 ns at the slow corner, ``axil_clk`` 2.496 ns and 0.329 ns),
equivalence of the synthesized and the final netlist, the scan shift
through 16 chains of 12,311 flops, and the LMS loop bench (5 edges) with
its bad bound. ``make check_views check_views_bad`` in the same clone
passed: the view SDC of both modes equal to the constraints on 1,616
slacks, 776 port figures of each Liberty model within 10 ps of flat timing
(worst 4.4 ps at the slow corner), the LEF pins on their sides, and each
check failing on its bad input.

The run took 1 h 12 min from the start of ``make signoff`` (23:43 UTC)
to the end of the own checks; the DRC check, the longest, took 58 minutes
of the sign-off command's hour, side by side with the other checks.

Clock insertion on the sign-off parasitics
------------------------------------------

The clock report of ``full5`` read the views' SPEFs, which were then
the flow's nominal extraction scaled by 1.12 and 0.88. With the SPEFs of
the sign-off command's parasitics check of the same final DEF (2 ohm
against 20 ohm a via cut, as above), the same report read a ``core_clk``
insertion of 2.731 ns at the slow corner with derates, over the limit of
2.7 ns, with a skew of 0.481 ns (``make clock_report`` with the views of
commit 9c0ce4a, on the build of ``full5``). Since the sign-off
command's parasitics are the project's reference, the views now carry
them (commit 9c0ce4a), and the own check reads them.

Of the 401 latest sinks, 321 hung below two taps (``clock_h_1_0_0_1`` and
``clock_h_1_1_0_0``) that the clock-tree stage had given four and five
balancing buffers: early on estimated wires, they came out latest once
routed. A first trial changed the clock-tree stage's balance step from
0.06 to 0.11 ns so that no tap would pass the latest by more than about
0.02 ns (it had passed it by up to 0.07 ns): the tree's latest tap mean
fell from 2.603 to 2.554 ns on estimated wires, but the routed insertion
only from 2.731 to 2.720 ns, and the skew rose to 0.519 ns (run
``trial1``, clock report on the views of that build). Its sign-off slack
check (``--only parasitics,slack,electrical``) read setup +0.226 ns and
hold +0.079 ns. It was not kept, since it left the insertion over the
limit; the step with the rebalancing below was not tried together.

The closure stage now rebalances the taps on the routed tree (commit
25b0ec5), with the sign-off parasitics it already reads: a tap whose
latest sink is later than 2.66 ns loses the balancing buffer in front of
its driver, while the skew from the earliest flop to the latest sink stays
within 0.55 ns. On the frozen layout four buffers went (taps
``clock_h_1_0_0_1``, ``clock_h_1_1_0_0``, ``clock_h_0_1_1_1`` and
``clock_h_1_0_0_0``, each about 0.13 ns earlier), and before routing the
latest sink came to 2.660 ns. After the stage, in the build folder of
``full5`` (run ``trial2``), ``signoff run --only
parasitics,slack,electrical,routing,clocks`` passed with setup +0.021 ns
and hold +0.074 ns. The worst setup path is now in the second halfband
filter of channel 1 (``phase[0]`` to ``acc[21]``); whether its capture flop
hangs below one of the rebalanced taps was not looked at. The clock report
of that trial read the views of the earlier layout, because the views were
not rebuilt, so its figures are not given; those of the whole run below
replace them.

Whole sign-off from a fresh clone (run ``full6``)
-----------------------------------------------------

``make signoff`` ran in a fresh clone of commit 6d931c5 (the closure stage
of 25b0ec5 with a corrected comment, the views of 9c0ce4a) with an empty
build folder, from 02:08 to 03:22 UTC. The flow reached the GDS in 11
minutes; the closure stage removed the same four balancing buffers and its
DEF was byte for byte that of the trial. The whole sign-off run ended::

    SIGNOFF PASS gaibandha_cal: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    figures: bench_cycles_per_sample=8 synth_cells=1.2297e+05 die_area_um2=3.6031e+06
      core_area_um2=3.5212e+06 cell_area_um2=2.132e+06 wire_length_um=6.2291e+06
      power_mw=182.43 period_ns=6.25 setup_slack_ns=0.021076 hold_slack_ns=0.074197
      timed_endpoints=88467 exceptions=7 excepted_endpoints=25994 max_delays_ns=26.25

and every own check that ``make signoff`` runs after it passed: TopMetal2
spacing, the four-state reset on the RTL and on the final netlist, the
reset crossings, the clock report on the views' SPEFs, which are now the
sign-off command's (``core_clk`` 2.679 ns of insertion and 0.503 ns of
skew at the slow corner, ``axil_clk`` 2.567 ns and 0.345 ns), equivalence
of the synthesized and the final netlist, the scan shift through 16 chains
of 12,311 flops, and the LMS loop bench (5 edges) with its bad bound.
``make check_views check_views_bad`` then passed on the same build (see
below). ``runs/signoff.csv`` was recorded again from this build with
``--only bench,size,placement,routing,slack,power,exceptions,constrained
--record`` (run ``rec6``).

=========================  ============  ============
Figure                     full5         full6
=========================  ============  ============
Setup, slow (ns)           +0.104        +0.021
Hold (ns)                  +0.083        +0.074
core_clk insertion, slow   2.731 ns      2.679 ns
core_clk skew, slow        0.481 ns      0.503 ns
Power (mW)                 182.0         182.4
Wire (m)                   6.248         6.229
Global route overflow      2             1
=========================  ============  ============

The ``full5`` clock figures are those read with the sign-off
command's SPEFs, as above. The setup margin is thin: 21 ps.
