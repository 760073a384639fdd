Closure stage, and the whole sign-off from a fresh clone
========================================================

Run ``lead_full4`` (run record "Layout of the frozen RTL at the frozen outline") failed setup at the slow corner by 0.140 ns
on 25 endpoints in the second halfband filter of channel 2, while the
flow's own final report read +0.01 ns on the same layout.

Cause
-----

The flow's own extraction and the sign-off command's extraction use the
same rules file, but on this design the flow's reads about 7 % less wire
capacitance. Timed with the sign-off command's SPEF (``signoff run
--only parasitics``), the worst path that the ECO stage left at +0.037 ns
came to -0.140 ns. Over 900 endpoints the gap between the two timings had
a mean of 0.05 ns and a largest of 0.28 ns. Cut resistances accounted for
9 ps only, and the extraction-version settings that were tried did not
narrow the gap. The worst paths run through 17 to 35 small gates of the
halfband accumulators, several of which (``a22oi_1``, ``o21ai_1``,
``xnor2_1``) have no larger size in the library.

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

Whole sign-off from a fresh clone (run ``lead_full5``)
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
