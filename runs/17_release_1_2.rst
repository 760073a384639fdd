Release 1.2: the remainder form in the released macro, as a functional ECO
=========================================================================

Release 1.1 of ``gaibandha_cal`` rounds each divided loop error in the
element correlator, so its element estimates keep the dead zone, and with a
perfect DAC the element calibration misses its acceptance. Release 2.1 fixed
this in the derivative with the remainder form. Release 1.2 brings the same
form into the three-channel macro as an all-layer functional ECO on release
1.1's routed database: pins, pin order, outline, macros, power grid and the
clock tree stay, and no cell that the change does not replace moves.

``rtl/``, the level's flow scripts and ``signoff/gaibandha_cal.toml`` are
unchanged, and ``make released_netlist released_def`` still rebuilds release
1.1 byte-equal. The change is ``eco/element_remainder/element_remainder.patch``
(it sets ``ELEMENT_REMAINDER`` in a copy of ``element_correlator.sv``), and
``make ... DESIGN=gaibandha_cal_eco`` builds the level from that patched copy
in ``build/gaibandha_cal_eco``. Figures below come from the main build at
the commits named, unless a run is named.

Reference and counts
--------------------

The patched copy, synthesized by the level's own synthesis script, is the
ECO's reference netlist: 123,428 cells and 12,413 registers, against
122,977 and 12,311 for release 1.1 (+451 cells, +102 registers). The
reference stage (``eco/element_remainder/reference.tcl``) traces each
channel's new stage in it, from the data pins of ``u2_error``,
``u2_remainder`` and ``u1_shift`` back to register outputs:

=======  ==========  =========  ===========================================
Channel  New cells   New flops  Boundary (existing registers)
=======  ==========  =========  ===========================================
0        883         34         60 ``u1_error`` bits, 4 ``elem_shift`` bits
1        863         34         same
2        927         34         same
=======  ==========  =========  ===========================================

Measure stage
-------------

``make eco_measure DESIGN=gaibandha_cal_eco`` reads release 1.1's final
database and writes ``measure.txt``. The cone is bounded by register
outputs: a cell belongs to it when its whole fanout ends at ``u2_error``
data pins or at other cells of the cone. Traced over all three channels at
once, it also takes in the element shift's buffer tree, whose top serves
every channel.

=======  =========  =============  =====================================
Channel  Cells      Area (um2)     Box (um)
=======  =========  =============  =====================================
0        736        6,713          460 to 680 by 325 to 575
1        745        6,641          1,339 to 1,407 by 110 to 299
2        778        7,138          2,013 to 2,108 by 314 to 548
=======  =========  =============  =====================================

The shift tree is 223 repeaters inside the cone (bits 0 to 3: 66, 62, 57
and 55, up to 12 levels deep, 1,260 loads in all) plus 10 repeaters at its
boundary that stay, because scan links ride on the shift registers'
buffered outputs (``elem_shift[b]`` to the next flop's scan input). For
each channel and bit, ``u1_shift`` takes the tree net of even polarity whose
driver stands nearest the channel's cone; those 12 taps keep 38 of the
tree's repeaters, and the other 185 go. No cell outside the shift tree
serves more than one channel.

Free space was measured as runs of contiguous free sites in each row, fill
cells and the cone's own cells counted free, against the 38-site scan flop:

=======  ==========  ===================  ==================  =============
Channel  Margin      Free sites (needed)  Runs of 38 or more  Flop places
=======  ==========  ===================  ==================  =============
0        0 um        11,363 (5,754)       76                  135
0        20 um       15,145               91                  154
1        0 um        5,512 (5,675)        52                  106
1        20 um       8,569                74                  149
2        0 um        7,552 (5,954)        67                  145
2        20 um       9,193                77                  157
=======  ==========  ===================  ==================  =============

Channel 1's cone box alone is 163 sites short, so the placement window of
each channel is the box of its cone and its ``u1_error`` and ``u2_error``
registers, widened by 20 um, and fill cells inside it are taken out.

Every leaf of ``u2_error``'s clock has 7 or 8 sinks, under the fanout limit
of 8. Within 50 um of each channel's registers the core clock's leaves have
95, 76 and 4 loads to spare. The ``scan_en`` tree is full: each leaf that
serves ``u2_error`` drives 8 pins, each parent 8 leaves, and the whole tree
has 6 spare inputs on the parents of its leaves. The reset nets of
``u2_error`` have 73, 23 and 17 loads to spare. Six chains of 810 or 811
flops hold the ``u2_error`` registers.

Change stage
------------

``make eco_change DESIGN=gaibandha_cal_eco`` (``eco/element_remainder/change.tcl``)
on release 1.1's final database, in steps that each save a database:

1. Removal of the three cones (2,259 cells) and 185 shift-tree repeaters.
2. The reference cells, with names of the ECO's own, and the 102 registers,
   with their reference names, as scan flops. Each reference net is the net
   of the same register pin where a start register drives it, a shift tap
   for ``elem_shift``, and a new net otherwise.
3. Placement: fill out of the windows, every start cell locked and
   do-not-touch, timing-driven global placement of the new cells only, then
   the detailed placer.
4. Clock, reset, scan enable and chains: see below.
5. Timing repair (sizing, buffering, remapping) with every start cell and
   every net that the change does not touch do-not-touch, and clock nets
   held; then incremental global and detailed routing, and three rounds of
   repair on the routed wires.

The clock: a new register takes the nearest leaf of the ungated core clock,
as many buffers deep as its channel's ``u2_error`` leaves, with a load to
spare within 100 um. 17 of the 102 find one (14, 0 and 3 a channel); the
other 85 go under 12 new leaf buffers (3, 5 and 4), each a sibling of a
``u2_error`` leaf on its parent net. A trial that took any leaf of the core
clock hung registers of channel 1 on the leaves of clock gates, which the
tree reaches early, and ended with 0.718 ns of skew, over the limit of
0.6 ns. The scan enable: each channel's
registers get 5 new leaf buffers and one new parent, do-not-touch, on the
nearest tree net with an input to spare (18 buffers). The reset pins take
the nearest net of their channel's reset tree with a load to spare. Each
channel's registers join the chain of the ``u2_error`` register nearest
their centre whose link to the next flop is direct, right behind it; three
chains grow from 810 or 811 flops to 844 or 845.

Trials of the placement
-----------------------

Judged at the end of the change stage, on extracted wires (core clock setup
slack at the slow corner):

=============  ===========================================  ==========
Trial          Placement of the new cells                   Setup
=============  ===========================================  ==========
``eco_t1``     each cell at the mean of its pins, legalizer  -3.634 ns
``eco_t2``     global placement, density 0.95               -0.425 ns
``eco_t3``     as t2, repair at a higher area price          -0.448 ns
``eco_t4``     as t3, with three routed repair rounds        -0.387 ns
``eco_t5``     initial placement, density 0.85              -0.118 ns
``eco_t6``     initial placement, density 0.75              -0.091 ns
``eco_t7``     timing-driven, initial placement             +0.070 ns
``eco_t8``     timing-driven from the mean places           +0.181 ns
=============  ===========================================  ==========

In ``eco_t1`` the legalizer moved cells up to 130 um from where they
wanted to be, and the path from ``u1_error`` to ``u2_error`` (33 gates of
the reference netlist) ran 893 um for 319 um between its registers, 1.2 ns
of wire. The timing-driven placement has to run with the start design
held, or its own repair resizes start cells (seen once, 898 cells). ``eco_t8``
is the stage's setting.

The clock of ``eco_t8`` hung new registers on any leaf of the core clock
with a load to spare; channel 1's landed on leaves of clock gates, which the
tree reaches early, and the skew came to 0.718 ns (limit 0.6 ns). Taking
only leaves as deep as the ``u2_error`` leaves, and new leaves as their
siblings, gave 0.462 ns at +0.116 ns of setup (the stage as released,
``release1_2a``). A trial with ``set_opt_config -keep_logic 1``, which was to
keep the repair from rebuilding cones of the new logic, missed setup by
0.509 ns, so the rebuilds stay.

Equivalence
-----------

The first equivalence job, the routed netlist against the patched
synthesis register by register, left 129 points open after 900 s, all of
them data of the element update's ``step`` registers: the patched RTL
changes the correlator, and the synthesis builds the multipliers of the
step values anew, in another structure than release 1.1's, which the
routed netlist keeps. A direct job from the patched RTL to the routed
netlist, with both syntheses' stages as hints, was still open after
1,440 s and was stopped.

``eco/element_remainder/golden.tcl`` makes the same change at netlist level
on release 1.1's synthesized netlist (2,313 cells out, the reference's
2,673 cells and 102 registers in). Against it:

=======================================================  ==========  ========
Job                                                      Verdict     Time
=======================================================  ==========  ========
patched synthesis against the patched RTL (own stages)   equivalent  about 1 min
golden netlist against the patched RTL (release 1.1's    equivalent  7 min 51 s
stages as hints)
routed netlist against the golden netlist                equivalent  4 s
release 1.1's netlist against the patched RTL (the       different   3 min
faulty run)
=======================================================  ==========  ========

Times are on 4 threads with other jobs beside them. ``make
equivalence_eco`` runs the first three, ``make equivalence_eco_bad`` the
last. The sign-off configuration names the golden netlist as
``files.synth``; its equiv check passed (6 of 6 items, 309 s), and its rtl
check, which compares the final netlist with the patched RTL, passed too.

Sign-off
--------

The first release run, ``release1_2a`` (fresh clone of 042da51, 55 min
28 s, 12.8 GB), built release 1.1 again, the ECO and the views, and ended
with ``SIGNOFF ERROR``: it had ``--record`` beside ``--release``, which the
sign-off command refuses ("CI and releases compare figures with the
record; write it in a run of your own"). Its own checks passed, but for
``equivalence_final``, which is the job that stayed open above. On its
layout, with the golden netlist of 895f91d, the run ``record1_2`` (every
group but the decks, ``--record``) passed 28 checks and wrote the level's 14
figures to ``runs/signoff.csv``:

::

    PASS  frozen       9 of 9 items passed, 489 s
            note: clock_tree: frozen.except allows 114 changes
    PASS  slack        39 of 39 items passed, 648 s
    PASS  equiv        6 of 6 items passed, 309 s
    PASS  rtl          7 of 7 items passed, 1503 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: cells_added=3065 cells_removed=2444 cells_resized=0 cells_moved=0 nets_rerouted=6121
    SIGNOFF PARTIAL gaibandha_cal_eco (not signed off): 28 passed; not applicable: rebuilt, levels, faults, record; not run: drc, lvs

=====================================  ==============  ==============
Figure (sign-off)                      Release 1.1     Release 1.2
=====================================  ==============  ==============
Setup slack, slow, func                +0.229 ns       +0.116 ns
Hold slack, fast, func                 +0.095 ns       +0.085 ns
Power, slow, workload                  183.3 mW        184.25 mW
IR drop                                0.10 %          0.10 %
Cell area                              2.15227e+06     2.16482e+06
Wire length                            6.072e+06 um    6.149e+06 um
Core clock insertion / skew, slow      2.297 / 0.416   2.346 / 0.462
=====================================  ==============  ==============

CI
--

``scripts/ci.sh`` now runs four groups: the released level's benches with
release 1.2's bench, four-state runs and dead-zone case; the released
level's layout, then release 1.2's synthesis, change stage on CI's own
closure database, ``equivalence_eco`` and scan shift; and the derivative's
benches and layouts. On a clean clone of 895f91d (``ci12``), beside the run
``record1_2`` and two equivalence jobs, it passed 41 steps with none failed
in 2,195 s; the change stage took 353 s and ``equivalence_eco`` 395 s, and
the change stage on the closure database gave the release's figures
(+0.116 ns, 12 new leaves, no start cell moved). Its flow step took 1,229 s
there, against 537 s in earlier CI runs alone on the machine.

Release run
-----------

``release1_2``: a fresh clone of 92304f3 beside the shared folder, an
empty build folder, ``make signoff DESIGN=gaibandha_cal_eco
SIGNOFF_FLAGS=--release``, 14:56 to 16:03 UTC, 1 h 7 min 14 s, 14.4 GB at
most, exit 0. It built release 1.1 again (final DEF byte-equal to
``release1_1``) and its views, the ECO's synthesis, reference, measure and
change stages, the finish stage, the views and the golden netlist, then:

::

    PASS  frozen       9 of 9 items passed, 481 s
    PASS  equiv        6 of 6 items passed, 250 s
    PASS  slack        39 of 39 items passed, 270 s
    PASS  lvs          10 of 10 items passed, 1074 s
    PASS  drc          3 of 3 items passed, 1143 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  rtl          7 of 7 items passed, 1346 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS gaibandha_cal_eco: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal those of ``record1_2``. Every own check passed:
TopMetal2 spacing, the four-state reset on the RTL and on the final
netlist, reset crossings, the clock report (insertion 2.346 ns, skew
0.462 ns), ``equivalence_eco`` and its faulty run, the scan shift through
16 chains of 12,413 flops, the LMS loop and its faulty run, the four-state
bench, the view checks (Liberty 792 figures a corner with 0 failures, worst
5.4 ps slow and 3.7 ps fast; arc inventory equal to release 1.1's; LEF pins
against the floorplan and equal to release 1.1's) with their faulty runs,
and ``eco_straps`` with its faulty runs. The excerpt is in
``runs/release1_2_signoff.txt``.

Not checked
-----------

The kit's extra DRC rules ran after the release on the same build, by
``signoff run signoff/gaibandha_cal_eco.toml --only drc -j 8 --out
build/signoff/drc_extra`` without ``--release`` (run ``release1_2_drc``,
48 min):

::

    PASS  drc          3 of 3 items passed, 2878 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

``make density DESIGN=gaibandha_cal_eco`` on that build (run
``density1_2``, 10 min, 2.8 GB) ran the kit's density rules on the final
GDS. The macro has no metal fill, and every metal is under its minimum:

::

    Metal1       31.82%  Min = 35.00%,  Max = 60.00%
    Metal2       12.88%  Min = 35.00%,  Max = 60.00%
    Metal5        8.38%  Min = 35.00%,  Max = 60.00%
    TopMetal1    12.35%  Min = 25.00%,  Max = 70.00%
    markers: 87

The markers are the global minima of Metal1 to TopMetal2 (7) and the 800 um
windows of Metal2 to Metal5 (20 a layer); Activ (36.2 %) and GatPoly pass.
The same target on release 1.1's layout in the main build (final DEF equal
to ``release1_1``'s, run ``density1_1``) gave the same 87 markers, with
Metal1 at 31.72 % and Metal5 at 8.30 %.
The skew aim (0.45 ns) and the power aim (184 mW) are missed, the limits
met. The bench and studies run on the patched RTL; the ECO'd netlist is
simulated only by sign-off's gate simulation and the four-state reset run.

On a clean clone of a4b5cd4 (``ci12b``), with only a DRC run of two cores
beside it, CI passed 41 steps with none failed in 2,058 s, over the aim of
30 minutes: the released level's layout group is the longest, with its flow
(777 s), the change stage (335 s) and ``equivalence_eco`` (768 s on four
threads). The other groups took 691, 963 and 675 s and end before the
equivalence jobs start, so those now take 8 threads at this level
(``EQCHECK_THREADS``). With 8 threads ``make equivalence_eco`` passed all three
jobs in 4 min 35 s in the main build; CI was not run again in full after
that change.

The landing's own CI then failed after 766 s: the machine's disk was full
(old release and CI builds), so the released flow's check and the
equivalence step stopped on "no space left on device". The old builds were
removed, and ``.ci/run`` now stops at the start when ``build/`` has under
15 GB free (a full CI build takes 9.1 GB); it was seen to fail with
100,000 GB asked. On a clean clone of 83e0e2f alone on the machine
(``ci13``), CI passed 41 steps with none failed in 1,483 s (24 min 42 s,
12.8 GB at most): the released flow 714 s, the change stage 341 s,
``equivalence_eco`` 247 s on 8 threads. On a clean clone of 1a430f7
(``ci14``, with the density run beside it for its first 11 minutes) CI
passed 41 steps with none failed in 1,431 s.

==========================  ==========  ==========
CI run                      ``ci12b``   ``ci13``
==========================  ==========  ==========
commit                      a4b5cd4     83e0e2f
beside it                   DRC run     nothing
``equivalence_eco``         768 s       247 s
whole run                   2,058 s     1,483 s
==========================  ==========  ==========
