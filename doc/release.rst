Releases
========

Gaibandha-CAL is released as the frozen RTL (commit 66c947e) laid out at
the frozen outline (die 2118.24 um by 1701.00 um) and signed off with the
release bars. Release 1.1 is commit 82043d3 and replaces release 1.0
(commit 135e233). The RTL, the constraints and the locked limits are the
same in both; release 1.1 changed the layout only.

Release 1.2 of ``gaibandha_cal``, commit 92304f3, takes the derivative's
element update into the three-channel macro as a functional ECO on release
1.1's routed database (see below); release 1.1 stays listed and builds as
before. Release 1.3 (commit a4b15ac) and release 2.2 of the derivative
(commit d9bd0a3) reset ``CONTROL``'s adapt bits to 0, as a change on the
routed database of each macro.

Release 2.0 is the four-channel derivative ``gaibandha_cal_x4``, commit
04d0f52, released beside ``gaibandha_cal`` release 1.1, which stays listed
and builds as before. Release 2.1, commit 75f52ce, replaces release 2.0
with an element update without the dead zone in the partition and keeps
release 2.0's top level. Release 2.1.1, commit b84c4cc, writes the
derivative's timing models again on release 2.1's layout. The scan ports
that the derivative added to
``cal_channel`` leave the three-channel netlist byte-equal, and with the
layout scripts shared between the levels the released level's final DEF is
still byte-equal to that of release 1.1.

Releases 1.3 and 2.2
--------------------

``CONTROL`` now resets to 0x000, with every loop off, in both macros. With
the old value 0x700 a reset of the register interface alone turned all
three loops on at the reset steps until software wrote ``CONTROL`` back, and
the held estimates moved (at three channels 134 of 144 estimate reads
changed in the bench case ``reset_axil_hold``). After power-up no loop
adapts before software sets its bit. Software that relied on the loops
running from reset must now set the adapt bits, after writing ``STEP``.

What changed
~~~~~~~~~~~~

* ``rtl/axil_regs.sv`` resets ``CONTROL`` to 0 where ``ADAPT_RESET_CLEAR``
  is defined. The derivative's levels define it. ``gaibandha_cal`` sets it
  by ``eco/control_reset/control_reset.patch``, applied to the ECO's copy
  after the remainder patch, and release 1.1's frozen RTL keeps 0x700.
* The layout change is three ``sg13g2_and2_1`` gates, one in front of each
  adapt register's D input, with the register interface's reset as their
  second input (``eco/control_reset``, ``make control``). They are placed in
  free sites beside their registers with every start cell locked, and only
  the nets that they touch are routed again. At ``gaibandha_cal`` the stage
  runs on the element change stage's database, which is release 1.2's
  layout, and at ``gaibandha_cal_x4`` on release 2.0's top level refitted
  with release 2.1's partition views. The partition is unchanged, its final
  DEF byte-equal to release 2.1's.
* The tap-update assertions of ``lms_canceller`` are off from the first edge
  of a scan shift until the next reset; they no longer stop a simulation in
  scan shift. They do not reach a netlist.
* The benches have two new cases, ``reset_axil_hold`` and
  ``lms_after_scan``, each with a target that must see it fail on the old
  RTL.

Figures
~~~~~~~

From the release runs ``release1_3c`` (``gaibandha_cal``, fresh clone of
a4b15ac, 1 h 23 min 7 s, 14.0 GB) and ``release2_2`` (``gaibandha_cal_x4``, fresh clone of
d9bd0a3, 1 h 19 min 9 s, 4.6 GB), each with an empty build folder and ``--release``:
``SIGNOFF PASS gaibandha_cal_eco: 31 passed``, ``SIGNOFF PASS cal_channel:
30 passed`` and ``SIGNOFF PASS gaibandha_cal_x4: 32 passed``, goals met,
``signoff/pending`` empty, and every own check passed. Two attempts at
release 1.3 came first: ``release1_3a`` (82e3d1b) lacked the patched copy
that the sign-off run reads, and ``release1_3b`` (d9bd0a3) passed the
sign-off but its own check ``reset_crossings`` found no synthesis of that
copy; both are fixed in the make files.

============================  ==============================  ==============================
Figure                        ``gaibandha_cal`` 1.3           ``gaibandha_cal_x4`` top 2.2
============================  ==============================  ==============================
Setup slack, slow corner      +0.116 ns (1.2: the same)       +0.233 ns (2.1.1: the same)
Hold slack, fast corner       +0.085 ns (1.2: the same)       +0.101 ns (2.1.1: the same)
Power, slow corner            184.25 mW (1.2: the same)       245.4 mW with the partitions
Static IR drop                0.10 %                          0.146 %
Synthesized cells             123,436 (golden netlist)        3,608 (2.1.1: 3,617)
Frozen figures                0 moved, 2,444 removed,         0 moved, 0 removed, 3 added,
                              3,068 added, 6,129 nets         19 nets rerouted, against
                              rerouted, against release       release 2.0's final DEF
                              1.1's final DEF
Coverage, mutants             99.7 %, 99.5 %, 28/30, 20/20    99.4 %, 99.0 %, 29/30, 20/20
Liberty against flat timing   792 figures a corner, worst     922 figures a corner, worst 4.7 ps slow, 1.5 ps fast
                              5.4 ps slow, 3.7 ps fast
============================  ==============================  ==============================

What the chip takes again
~~~~~~~~~~~~~~~~~~~~~~~~~

The GDS, the netlist, both SPEFs, the Liberty models and the SDC of each
mode of the changed macro. The LEF's pins and outline are unchanged at both
levels. The partition's views of ``gaibandha_cal_x4`` are release 2.1.1's.

Rebuilding releases 1.3 and 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    git clone <repository> gaibandha_cal && cd gaibandha_cal
    git checkout a4b15ac
    make signoff DESIGN=gaibandha_cal_eco SIGNOFF_FLAGS=--release
    make signoff DESIGN=gaibandha_cal_x4 SIGNOFF_FLAGS=--release

The first make rebuilds release 1.1 from its sources (final DEF checked
byte-equal), applies both changes and signs release 1.3 off. The second
rebuilds release 2.0 from its commit, the partition from the RTL, applies
the change to the refitted top level and signs both levels off. Release
2.2's release run was made at d9bd0a3, whose derivative flow is the same. ``make
top_kept``, which showed the top level's final DEF byte-equal to release
2.0's, runs at commit b84c4cc (release 2.1.1).

Release 1.2
-----------

Release 1.2 gives the released three-channel macro ``gaibandha_cal`` the
element update without the dead zone (the remainder form of the
specification's Element correlator section, which the derivative has had
since release 2.1). It is made as an all-layer functional ECO on release
1.1's routed database, as a chip late in its schedule takes such a fix:
pins, pin order, outline, SRAMs, power grid and clock tree stay, no start
cell moves, and only the cells of each channel's divided-error stage are
replaced. The macro, its module and its views keep the name
``gaibandha_cal``; the sign-off configuration is
``signoff/gaibandha_cal_eco.toml`` (name ``gaibandha_cal_eco``).

What changed
~~~~~~~~~~~~

* ``rtl/``, release 1.1's scripts and configuration stay as they are, and
  ``make released_netlist released_def`` still rebuilds release 1.1
  byte-equal. The change is ``eco/element_remainder/element_remainder.patch``,
  which sets the remainder form in a copy of ``element_correlator.sv``;
  ``make ... DESIGN=gaibandha_cal_eco`` builds from that copy in
  ``build/gaibandha_cal_eco``.
* The ECO's reference is the patched copy synthesized by the level's own
  script (123,428 cells, 12,413 registers; +451 and +102 on release 1.1).
* The measure stage traces the cone that the change replaces on the start
  database, bounded by register outputs (``u1_error``, ``elem_shift``):
  736, 745 and 778 cells in channels 0 to 2, and 185 repeaters of the
  element shift's buffer tree, which serves all three and is counted once.
  12 taps on that tree keep 38 of its repeaters for the new ``u1_shift``
  registers.
* The change stage removes those 2,444 cells and adds the reference's
  stage (2,673 cells and 102 scan registers, ``u1_shift`` and
  ``u2_remainder``), 12 clock leaf buffers, 18 scan-enable buffers and the
  timing repair's cells. New cells are placed in free sites round their
  cone with every start cell locked, and only the nets that the change
  touches are routed again.
* The timing models are written with each input of a gate timed alone, as
  the derivative's are since release 2.1.1, and the Liberty check's flat
  side runs in OpenSTA. This closes the nine hold arcs of ``s_axil_wstrb``
  and ``s_axil_wdata[16]`` that were 12 to 46 ps pessimistic.

Scan, clock and placement
~~~~~~~~~~~~~~~~~~~~~~~~~

=============================  ==============================================
Item                           Release 1.2
=============================  ==============================================
Scan chains                    16, 12,413 flops; each channel's 34 new
                               registers join the chain of a ``u2_error``
                               register, behind it (3 chains grow to 844 or
                               845 flops)
``scan_en`` tree               15 new leaf buffers and 3 new parents,
                               do-not-touch, on tree nets with an input to
                               spare; timed in shift at both corners
Clock                          17 new registers on existing leaves as deep as
                               the ``u2_error`` leaves, 85 under 12 new leaf
                               buffers that are siblings of ``u2_error``
                               leaves
Placement                      fill taken out of each channel's window (the
                               box of its cone and its ``u1_error`` and
                               ``u2_error`` registers, widened by 20 um),
                               timing-driven placement of the new cells with
                               the start design locked and do-not-touch
Frozen (sign-off)              pins, pin order, outline, clock tree, TopVia1
                               to TopMetal2 unchanged; ``eco_straps``:
                               Metal5 straps equal to release 1.1's
=============================  ==============================================

Equivalence
~~~~~~~~~~~

The routed netlist is proved equal to the patched RTL in two steps
(``make equivalence_eco``). The golden netlist is release 1.1's synthesized
netlist with the same change made at netlist level
(``eco/element_remainder/golden.tcl``); the equivalence tool proves it equal
to the patched RTL with release 1.1's synthesis stages as hints, and the
routed netlist equal to it register by register. The patched synthesis
itself is proved equal to the patched RTL as well. A direct proof of the
routed netlist against the patched synthesis left 129 points of the element
update's step registers open after 900 s: the two syntheses build its
multipliers differently. The sign-off configuration therefore names the
golden netlist as ``files.synth``, and the sign-off command's rtl check
compares the final netlist with the patched RTL itself.

Figures
~~~~~~~

From the release run ``release1_2`` (fresh clone of 92304f3, empty build
folder, 1 h 7 min, 14.4 GB): ``SIGNOFF PASS gaibandha_cal_eco: 31 passed;
not applicable: rebuilt, levels, faults``, goals met, ``signoff/pending``
empty, and every own check passed. Like release 1.1's, the release run
leaves the kit's extra DRC rules out at this size. They were run on the
same build by ``signoff run signoff/gaibandha_cal_eco.toml --only drc``
without ``--release`` (run ``release1_2_drc``), which passed, 3 of 3 items
in 2,878 s, with no rule left out but density.

============================  ==============================  ==============================
Figure                        Release 1.1                     Release 1.2
============================  ==============================  ==============================
Setup slack, slow corner      +0.229 ns                       +0.116 ns
Hold slack, fast corner       +0.095 ns                       +0.085 ns
Core clock insertion, skew    2.297 ns, 0.416 ns              2.346 ns, 0.462 ns
Power, slow corner            183.3 mW                        184.25 mW
Static IR drop                0.10 %                          0.10 %
Synthesized cells             122,977                         123,433 (golden netlist)
Scan                          16 chains, 12,311 flops         16 chains, 12,413 flops
Frozen figures                                                0 moved, 2,444 removed,
                                                              3,065 added, 6,121 nets
                                                              rerouted
Liberty against flat timing   9 hold arcs 12 to 46 ps over    0 failures, worst 5.4 ps
                              (OpenSTA as the flat side)
Element calibration           misses with a perfect DAC       meets the acceptance at
                                                              three channels
============================  ==============================  ==============================

What the chip takes again
~~~~~~~~~~~~~~~~~~~~~~~~~

The GDS, the netlist, both SPEFs, both Liberty models and the SDC of each
mode. The LEF's pins and outline are release 1.1's (``check_lef_equal``),
so a chip that does not route over the macro keeps release 1.1's LEF; the
obstructions on Metal1 to Metal5 follow the ECO's wiring.

Rebuilding release 1.2
~~~~~~~~~~~~~~~~~~~~~~

::

    git clone <repository> gaibandha_cal && cd gaibandha_cal
    git checkout 92304f3
    make signoff DESIGN=gaibandha_cal_eco SIGNOFF_FLAGS=--release

This rebuilds release 1.1 from its sources (its final DEF is checked
byte-equal), applies the ECO and signs it off.

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* The skew aim of 0.45 ns is missed (0.462 ns; limit 0.6 ns met), and the
  power aim of 184 mW (184.25 mW).
* Sign-off's equivalence compares with the golden netlist, not with the
  patched synthesis, whose proof against the routed netlist stays open.
* The macro has no metal fill, and the kit's density rules fail on its GDS
  (run ``density1_2``): every metal is under its minimum, see the
  integration notes.
* Release 1.1's open items stand, the dead zone aside.

Release 2.1.1
-------------

Release 2.1.1 writes the derivative's timing models again, on release
2.1's layout. In release 2.1 the project's Liberty check failed at both
levels, on the safe side: the partition's model asked 16.0 ps more setup on
``read_index[5]`` than the partition's own timing, and the top level's
asked 13 to 39 ps more hold on ``s_axil_wstrb[1]`` and ``[3]`` than flat
timing. A chip that times the block with the models would be held to
margins that the layout does not need. Nothing else changes: the netlists,
DEFs and GDS of both levels are release 2.1's.

What changed
~~~~~~~~~~~~

* The models are written with each input of a gate timed alone. The layout
  tool, which writes them, treats two inputs that carry one signal as
  switching together and takes up to 35 ps off the early delay through the
  gate. The cells' Liberty has no data for that, and OpenSTA and the
  sign-off command take the table value, so OpenSTA's figure is the right
  one. On ``s_axil_wstrb[1]`` and ``[3]`` the strobe and its complement
  meet on one ``sg13g2_a22oi_1`` (inputs ``A1`` and ``B2``).
* The partition's models carry a max transition a corner (1.25, 0.80 and
  0.45 ns), the largest transition that the top level gives any partition
  pin with 15 % added. The writer times every input with the other inputs
  at the end of the transition axis, which was the cells' 2.5 ns, and that
  made the setup arc of ``read_index[5]`` 16 ps pessimistic. The top level
  must keep its pins below the new figures, and does.
* The partition's Liberty check times both sides in OpenSTA, as the top
  level's did, so its flat side is not timed by the model's writer. The
  arc inventory of release 2.1's models is held by a check of its own
  (``check_model_arcs``), and ``make model_error`` reads the partition's
  models at the top level's own pin transitions and between index points.
* ``make release_layout`` holds the final DEFs of both levels to the
  sha256 sums of a rebuild of release 2.1's commit and their GDS to its
  content digests.
* The README's table of ``gaibandha_cal`` is back to release 1.1's own
  figures; since release 2.1 eight of its rows had carried the derivative
  partition's. Every row of both tables was read against its run.

The run record "Release 2.1.1: timing models that agree with flat timing"
gives the arc study, the figures before and after and the arc-by-arc
comparison with release 2.1's models.

The release run
~~~~~~~~~~~~~~~

``make signoff DESIGN=gaibandha_cal_x4 SIGNOFF_FLAGS=--release`` ran in a
fresh clone of commit b84c4cc with an empty build folder (run
``release2_1_1``, 09:17 to 10:14 UTC, 56 min 33 s). It ended ``SIGNOFF PASS cal_channel: 30 passed``
and ``SIGNOFF PASS gaibandha_cal_x4: 32 passed``, with the goals judged and
met and ``signoff/pending`` empty. Every own check that the target runs passed. The attempt before it,
``release2_1_1a`` on commit 40cbaf0, gave the same verdicts, but the target
ended with exit 2: a stray word in the Makefile was passed to the checks
across both levels as a target, a slip that release 2.1's run had too,
hidden there by the failing Liberty checks. Every sign-off figure of
both levels equals release 2.1's (setup +0.109 and +0.233 ns, hold +0.078
and +0.101 ns, 59.7 and 245.4 mW), and so does flat timing (setup +0.233 ns, hold +0.0925 ns, insertion 2.241 ns, skew 0.529 ns). The
final DEFs are release 2.1's byte for byte and the GDS equal in content,
so the merged DRC of release 2.1 (no marker with the kit's extra rules)
stands for this layout, and ``make partition_gds`` passed again.

============================  ==============================  ==============================
Liberty check                 ``cal_channel``                 ``gaibandha_cal_x4``
============================  ==============================  ==============================
Release 2.1                   1 failure at slow and typical   2 failures a corner (hold of
                              (setup of ``read_index[5]``,    ``s_axil_wstrb[1]``, ``[3]``,
                              +16.0, +13.1 ps)                +13 to +39 ps)
Release 2.1.1                 0 failures at every corner,     0 failures at both corners,
                              worst +8.1 ps                   worst +4.7 ps
Flat side                     OpenSTA (was the writer's own   OpenSTA
                              timer)
============================  ==============================  ==============================

Rebuilding release 2.1.1
~~~~~~~~~~~~~~~~~~~~~~~~

::

    git clone <repository> gaibandha_cal && cd gaibandha_cal
    git checkout b84c4cc
    make signoff DESIGN=gaibandha_cal_x4 SIGNOFF_FLAGS=--release

The clone needs the history of commit 04d0f52, from which ``make
frozen_start`` builds release 2.0's layouts.

Open items of release 2.1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The released level's models are release 1.1's and were not written
  again. With OpenSTA as the flat side of its check, nine hold arcs of the
  AXI4-Lite write inputs are 12 to 46 ps pessimistic (``s_axil_wstrb[0]``
  to ``[3]``, ``s_axil_wdata[16]``); with the writer's timer on both sides,
  as the check runs, it passes.
* The partition's models stay up to 8 ps pessimistic on the read index and
  reset inputs, because the writer assumes the other inputs at the end of
  the transition axis.
* Release 2.1's other open items stand: the skew aim, the top level's
  frozen check of the netlist alone, mutant 21's proof on a cut-out stage,
  the global route without timing priority, metal density, IR drop with
  ideal feeds, corner SPEFs scaled from nominal rules and the element
  loop's need for a busy input.

Release 2.1
-----------

Release 2.1 gives the derivative an element update without the dead zone.
With a perfect DAC the element estimates of release 2.0 wandered to 1.33
times the bound of the specification's Calibration section, because the
update rounds the loop error by ``elem_shift`` and drops the small part that
the estimates' own corrections add. This is a change after the RTL freeze,
made for that recorded miss. Only the partition ``cal_channel`` changes,
inside its frozen outline, pins and port budgets. ``gaibandha_cal`` stays
at release 1.1, byte for byte.

What changed
~~~~~~~~~~~~

* The element correlator of the derivative divides each loop error by
  ``2^elem_shift`` and carries what the division leaves into the
  modulator's next sample (the remainder form, specification section
  Element correlator). ``elem_shift`` now passes a register of the update
  first, so a new value takes effect one core edge later than before. The
  quotient saturates at 15 bits, which acts only just after
  ``elem_shift`` drops to 0 or 1. ``EST_A``, ``EST_B``, the correction, the
  reset values, ``adapt_elem`` and the register map are as before.
* Each level picks its form by the define ``ELEMENT_REMAINDER`` in its
  design description, synthesis and bench, and the shared instantiation is
  untouched. The three-channel synthesized netlist and final DEF are
  byte-equal to release 1.1's (``make released_netlist released_def``).
* ``cal_channel`` grew by 198 synthesized cells to 40,197 and by 34 flops
  to 3,817 (budgets about 13,000 um2 and 217 flops; it took 1,958 um2 before
  scan). It was laid out again through every stage. Its clock tree was
  closed to release 2.0's flop arrivals: the H-tree now splits its sinks by
  the flops behind them, and the taps are balanced to a set aim. The
  clock-tree stage also takes out chains of single-load buffers that the
  repair left on late paths, and the placement repair stops at the
  placement density of 0.74.
* The top level keeps release 2.0's layout. ``make frozen_start`` builds
  both levels of release 2.0 from commit 04d0f52, and the top's new refit
  stage takes release 2.0's closure database, times it with the new views
  and repairs only a scene that falls under its margin and under release
  2.0's own slack. No scene did, and every slack came out as before to the
  picosecond, so the top level's final DEF is release 2.0's byte for byte.
  Its GDS holds the new partition.

Frozen checks
~~~~~~~~~~~~~

The sign-off command's frozen check of ``cal_channel`` compares the new
layout with release 2.0's partition, rebuilt from its commit: ports, pins,
pin order and outline, 0 changes each, while 8,928 cells were added and
8,355 removed inside. At the top level the command refused release 2.0's
final DEF as a start, because the refitted layout's DEF equals it ("frozen.start
is the final layout itself"). Its frozen check therefore compares release
2.0's final netlist (ports, netlist and logic, 0 changes), and ``make
top_kept`` shows the final DEF byte-equal to release 2.0's, cells, places,
wires, pins and outline alike. ``make clock_window`` holds the partition's
earliest and latest flop arrivals to within 30 ps of release 2.0's:

=============  ====================  ====================
Flop arrivals  Release 2.0           Release 2.1
=============  ====================  ====================
Slow corner    1.350 to 1.627 ns     1.367 to 1.636 ns
Fast corner    0.585 to 0.730 ns     0.584 to 0.719 ns
=============  ====================  ====================

Element study
~~~~~~~~~~~~~

On the remainder form (model of commit f7a633a) the element study's long
run meets the whole acceptance of the specification's Calibration section:
a quarter from cycle 2,000,000 at ``elem_shift`` 6 at the latest, at most
0.15 left, and with a perfect DAC 103,241 LSB against the bound of 167,772
LSB (release 2.0: 222,312). The null run kept every element set within
82,327 to 98,477 LSB of that bound, the other loops within theirs and the
output gain within 0.0024 dB. With ``--bad-sign`` the short form fails, as
it must. The bench case ``element_dead_zone`` shows loop errors of 512 LSB
at ``elem_shift`` 11 moving every estimate in the new form and none in the
released one (``make element_dead_zone_bad``).

The release run
~~~~~~~~~~~~~~~

``make signoff DESIGN=gaibandha_cal_x4 SIGNOFF_FLAGS=--release`` ran in a
fresh clone of commit 75f52ce beside the lock folder, with an empty build
folder, on 2026-12-26 from 04:33 to 05:25 UTC (run ``release2_1``, 52 min 12 s with
the rebuild of release 2.0, 4.8 GB the largest process). It ended::

    SIGNOFF PASS cal_channel: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS gaibandha_cal_x4: 32 passed; not applicable: rebuilt, faults

with ``signoff/pending`` empty, ``lock`` passing, the die-area goals of both
levels met (910,538 and 4,758,701 um2) and 8.0 cycles a sample. Of the own
checks, both levels' equivalence, view SDC and LEF checks, the clock window
(+17 and +9 ps at the slow corner), the port budgets (all 17 met), the
partition GDS check, ``top_kept``, flat timing, the scan shift through all
18 chains, TopMetal2 spacing, reset crossings, the LMS loop benches and the
four-state reset check passed, each faulty run failing as it must. The
Liberty check failed at both levels, on the safe side:

* at ``cal_channel`` on the setup arc of ``read_index[5]``, 16.0 ps above
  the partition's own timing at the slow corner and 13.1 ps at the typical
  one (tolerance 10 ps; 9.1 ps on the layout of ``release2_1b``);
* at ``gaibandha_cal_x4`` on the hold arcs of ``s_axil_wstrb[1]`` and
  ``[3]``, as listed at release 2.0.

Two attempts came before. ``release2_1a`` (commit bc64a59) failed the top
level's size, equivalence, gate simulation and record checks, because a
fresh build had no synthesis of the top, which the refit no longer needs.
``release2_1b`` (commit f5eca22) passed both sign-off runs, but the port
budget of ``rst_n`` was missed by 7 ps, the scan shift stopped for want of
the kept top's placement summary, and CI then found the partition's placed
cells filling 0.7435 of the rows, over the placement density of 0.74. The
placement repair now stops at that density (commit 75f52ce, 0.7397), which
gave the layout of this release. Its excerpt is kept in
``runs/release2_1b_signoff.txt``.

``make merged_drc`` on the same build (05:10 to 05:54 UTC, 44 min 03 s, 4.5 GB
the largest process) passed with no marker, the grid table on a copy
without the SRAM's content and every other table, the extra rules among
them, on the hand-off GDS as it is, and ``make merged_drc_bad`` failed on
its M1.b case, as it must. The partition in the merged
GDS is the one that its sign-off run judged (``make partition_gds``).

============================  ==============================  ==============================
Figure                        ``cal_channel``                 ``gaibandha_cal_x4``
============================  ==============================  ==============================
Setup, slow corner            +0.109 ns                       +0.233 ns
Hold, fast corner             +0.078 ns                       +0.101 ns
Power, slow corner, workload  59.7 mW                         245.4 mW with the partitions
IR drop                       0.219 % from TopMetal1          0.146 % from TopMetal2
Cells (synthesis / placed)    40,197 / 46,537                 3,617 / 7,362
Wire                          1.51 m                          0.76 m
Coverage                      99.2 % lines, 98.4 % branches   99.4 % lines, 99.0 % branches
Mutants                       28 of 30, 20 of 20              29 of 30, 20 of 20
============================  ==============================  ==============================

Flat timing of both levels in the same run gave setup +0.233 ns and hold
+0.0925 ns over both modes and corners, a ``core_clk`` insertion of 2.241 ns
and a skew of 0.529 ns at the slow corner with 5 % derates (0.397 ns over
the flops alone).

Rebuilding release 2.1
~~~~~~~~~~~~~~~~~~~~~~

::

    git clone <repository> gaibandha_cal && cd gaibandha_cal
    git checkout 75f52ce
    make signoff DESIGN=gaibandha_cal_x4 SIGNOFF_FLAGS=--release
    make merged_drc merged_drc_bad partition_gds DESIGN=gaibandha_cal_x4

The clone needs the history of commit 04d0f52, from which ``make
frozen_start`` builds release 2.0's layouts.

Open items of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* The partition's Liberty models give the setup requirement of
  ``read_index[5]`` 16.0 ps above the partition's own timing at the slow
  corner and 13.1 ps at the typical one, over the tolerance of 10 ps. The
  error is on the safe side; its cause in the model writer was not
  examined.
* The top level's Liberty check fails on the hold arcs of
  ``s_axil_wstrb[1]`` and ``[3]``, on the safe side, as at release 2.0.
* The ``core_clk`` skew over every register and SRAM clock pin is 0.529 ns
  against the aim of 0.45 ns (limit 0.6 ns met).
* The top level's sign-off frozen check compares the netlist only, since the
  command refuses a start DEF equal to the final one; ``make top_kept``
  covers the layout.
* The mutants check counts a new survivor at the partition, mutant 21 (the
  reset of ``u2_remainder`` dropped), which no port shows because
  ``u1_shift`` resets to 0 and masks the register to zero at the first edge
  in reset. ``make mutant_proofs`` proves it from reset on the divided-error
  stage cut out of the RTL, with ``scan_mode`` low; on the whole correlator
  the proof gave no answer within 900 s.
* As in release 2.0: the top level's global route without timing priority,
  metal density unchecked, IR drop with ideal feeds, corner SPEFs scaled
  from nominal rules and the element loop's need for a busy input.

Release 2.0
-----------

``gaibandha_cal_x4`` serves all four receivers with eight SRAMs on a die
of 2435.04 x 1954.26 um. It is built in two levels: the hardened partition
``cal_channel`` (one channel, 39,999 cells, 590.40 x 1542.24 um) is laid
out once and placed four times under a top level of 3,617 cells that holds
the SRAMs, the readout, the registers, the reset synchronizers and the
clock trees. The RTL is the frozen RTL at four channels. The integration
notes say how to place it.

Views
~~~~~

``make views DESIGN=cal_channel`` and then ``DESIGN=gaibandha_cal_x4``
write both levels' views. The chip level takes the top level's GDS (the
merged layout with the four partitions), LEF, Liberty at the slow and fast
corners, SDC of both modes, netlist and SPEF, and for a gate-level
simulation or flat timing also the partition's netlist and SPEF. Each was
checked as follows on the release build:

================  ===================================================
View              Check
================  ===================================================
GDS               the sign-off DRC and LVS of each level; the kit's
                  DRC decks with the extra rules on the merged GDS
                  (``make merged_drc``); the partition's cells in the
                  merged GDS equal to the GDS that its sign-off run
                  judged (``make partition_gds``)
LEF               pins against each level's floorplan
                  (``check_lef_pins``)
Liberty           every arc against the level's own timing on its SPEF;
                  at the top level against flat timing of both levels
                  (``check_liberty``)
SDC               each mode read back against the level's constraints
                  (``check_view_sdc``)
Netlist           proved equal to the RTL, at the top level with the
                  partitions compared at their pins
                  (``equivalence_final``)
Port budgets      the partition's budgets beside the flat slack
                  through its ports (``check_port_budgets``)
================  ===================================================

Every view check also runs on a faulty copy, where it must fail.

The release run
~~~~~~~~~~~~~~~

``make signoff DESIGN=gaibandha_cal_x4 SIGNOFF_FLAGS=--release`` ran in a
fresh clone of commit 04d0f52 beside the lock folder, with an empty build
folder, on 2026-12-25 from 22:04 to 22:43 UTC (run ``release2_0``, 38 min
20 s, 3.8 GB the largest process). It rebuilt both levels from the RTL and
ended::

    SIGNOFF PASS cal_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS gaibandha_cal_x4: 31 passed; not applicable: frozen, rebuilt, faults

with ``signoff/pending`` empty, the ``lock`` check passing and the
``goals`` check passing at both levels: die areas 910,538 um2 and
4,758,701 um2 within their goals, and 8.0 cycles a sample. The own checks
that the target runs all passed but two. The top level's Liberty check
failed on the hold arcs of ``s_axil_wstrb[1]`` and ``[3]`` (see the open
items), and the faulty run of the port budget check stopped before its
first case, because it looked for the delay of ``mod_sel`` at the old
budget of 3.0 ns. Commit a2cdc29 mends that pattern, and ``make
check_port_budgets_bad`` then passed on the same build. ``make merged_drc`` on the same
build (22:43 to 23:27 UTC, 43 min 45 s, 4.6 GB the largest process) passed
with no marker: the grid table on a copy without the SRAM's content, and
every other table, the extra rules among them, on the hand-off GDS as it
is. ``make merged_drc_bad`` then failed on its M1.b case, as it must.

Main figures of the release run:

============================  ==============================  ==============================
Figure                        ``cal_channel``                 ``gaibandha_cal_x4``
============================  ==============================  ==============================
Setup, slow corner            +0.173 ns                       +0.233 ns
Hold, fast corner             +0.086 ns                       +0.101 ns
Power, slow corner, workload  59.1 mW                         242.7 mW with the partitions
IR drop                       0.218 % from TopMetal1          0.144 % from TopMetal2
Cells (synthesis / placed)    39,999 / 45,964                 3,617 / 7,362
Wire                          1.52 m                          0.76 m
Coverage                      99.2 % lines, 98.4 % branches   99.4 % lines, 99.0 % branches
Mutants                       29 of 30, 20 of 20              29 of 30, 20 of 20
============================  ==============================  ==============================

Flat timing of both levels (``make flat_timing`` in the same run) gave
setup +0.233 ns and hold +0.086 ns over both modes and corners, a
``core_clk`` insertion of 2.241 ns and a skew of 0.529 ns at the slow
corner with 5 % derates.

Rebuilding release 2.0
~~~~~~~~~~~~~~~~~~~~~~

::

    git clone <repository> gaibandha_cal && cd gaibandha_cal
    git checkout a2cdc29
    make signoff DESIGN=gaibandha_cal_x4 SIGNOFF_FLAGS=--release
    make merged_drc merged_drc_bad DESIGN=gaibandha_cal_x4

The views are then in ``build/cal_channel/views`` and
``build/gaibandha_cal_x4/views``.

Open items of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* The top level's Liberty models give the hold requirement of
  ``s_axil_wstrb[1]`` and ``[3]`` 13 to 39 ps above flat timing, because the
  flow's timer, which writes them, takes less delay through
  ``sg13g2_a22oi_1`` than sta. The check fails there; the error is on the
  safe side.
* The ``core_clk`` skew over every register and SRAM clock pin of both
  levels is 0.529 ns in flat timing, against the aim of 0.45 ns (the limit
  of 0.6 ns is met). The SRAM clock pins lead their capture flops by
  design; over the flops alone the skew is 0.397 ns.
* The sign-off mutants check counts mutant 22 as a survivor at both levels.
  ``make mutant_proofs`` proves it invisible at the ports from reset.
* The top level reaches no global route overflow only without timing
  priority in its router settings.
* As in release 1.1: metal density unchecked, IR drop with ideal feeds on
  each level's own pins, corner SPEFs scaled from nominal rules, and the
  element loop's dead zone and need for a busy input.

Release 1.1
-----------

Release 1.1 gives the clock trees margin. The flow now estimates and
extracts every corner as the sign-off command does (capacitance scaled by
1.12 at the slow corner and 0.88 at the fast one, the technology LEF's
20 ohm a via cut), the SRAM capture leaves have their delay before the tree
builder runs, and the trunk of ``core_clk`` has two stages in place of
three. ``core_clk`` insertion went from 2.675 ns to 2.297 ns and its skew
from 0.544 ns to 0.416 ns at the slow corner with OCV.

The release run
~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
82043d3 beside the lock folder, with an empty build folder, on 2026-12-25
from 10:43 to 11:32 UTC. It rebuilt every stage to the GDS and the hand-off
views, made the whole sign-off run with the release bars, run
``release1_1``, and then every own check of the project. The run ended::

    SIGNOFF PASS gaibandha_cal: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``signoff/pending`` empty, the ``lock`` check passing and the ``goals``
check passing with the die area judged (3,603,126 um2). Every own check
passed: clock insertion 2.297 ns and skew 0.416 ns of ``core_clk`` at the
slow corner with 5 % derates on the sign-off parasitics, the LMS loop of 5
cycles and its bad bound, TopMetal2 spacing, the four-state reset on the
RTL and the final netlist, the reset crossings, the scan shift through 16
chains of 12,311 flops, and the equivalence of the RTL, the synthesized and
the final netlist. ``make check_views check_views_bad`` then passed on the
same build (Liberty within 4.8 ps of flat timing at both corners). The
kit's extra DRC rules, which the release run leaves out at this size, were
run on the same build without ``--release`` (run ``release1_1_drc``):
it passed, 3 of 3 items in 3,305 s, with no rule left out but density. ``runs/signoff.csv`` was recorded again from this build. The
run record "Release 1.1: the flow's parasitics equal to sign-off's, and a
core clock tree with margin" has the details, and
``runs/release1_1_signoff.txt`` the run's check lines.

Main figures of the release run: setup +0.229 ns and hold +0.095 ns over
both modes and three corners; power 183.3 mW at the slow corner on the
workload; static IR drop 0.10 % of the block's own; wire 6.07 m with no
router violation and no global route overflow; DRC and LVS clean; coverage
99.7 % of lines and 99.5 % of branches; mutants 28 of 30 and 20 of 20.

Rebuilding release 1.1
~~~~~~~~~~~~~~~~~~~~~~

::

    git clone <repository> gaibandha_cal && cd gaibandha_cal
    git checkout 82043d3
    make signoff SIGNOFF_FLAGS=--release
    make check_views check_views_bad

The ``lock`` check compares the project's limits with the locked copy kept
beside the checkout; elsewhere it does not apply. The flow runs on 8
threads (fixed in the Makefile) and repeats exactly: the release build's
final DEF equals that of the trial build ``p6`` of the same settings. The
views are then in ``build/gaibandha_cal/views``.

Release 1.0
-----------

Release 1.0 is commit 135e233. Its clock trees met the insertion limit of
2.7 ns by 25 ps and the skew limit of 0.6 ns by 56 ps. It still builds
from that commit as below: ``make finish`` in a fresh clone of 135e233 on
2026-12-25, 11:55 to 12:05 UTC, gave a final DEF equal to that of
``release1`` (``cmp``, dates aside).


The release run of 1.0
~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
135e233 with an empty build folder, on 2026-12-25 from 05:52 to 06:37 UTC.
It rebuilt every stage to the GDS and the hand-off views, made the whole
sign-off run with the release bars, run ``release1``, and then every own
check of the project. The run ended::

    SIGNOFF PASS gaibandha_cal: 30 passed; not applicable: frozen, rebuilt, levels, faults

with ``signoff/pending`` empty, the ``lock`` check passing (the project's
limits equal the locked ones) and the ``goals`` check passing with the die
area judged (3,603,126 um2 within 3,600,000 to 3,606,000 um2). Every own
check passed: clock insertion 2.675 ns and skew 0.544 ns of ``core_clk`` at
the slow corner with 5 % derates on the sign-off parasitics, the LMS loop
of 5 cycles and its bad bound, TopMetal2 spacing, the four-state reset on
the RTL and the final netlist, the reset crossings, the scan shift through
16 chains of 12,311 flops, and the equivalence of the RTL, the synthesized
and the final netlist. ``make check_views check_views_bad`` then passed on
the same build. The run record "Release 1.0: the outline in the limits, a
wider setup margin, and the release run" has the details, and
``runs/release1_signoff.txt`` the run's check lines.

With ``--release`` the sign-off command leaves the kit's extra DRC rules
out for a design of over 10,000 cells. They were run on the same build by
``signoff run signoff/gaibandha_cal.toml --only drc`` without
``--release`` (run ``release1_drc``), which passed with no rule left out
but density; see the run record.

Main figures of the release run: setup +0.184 ns and hold +0.077 ns over
both modes and three corners; power 180.1 mW at the slow corner on the
workload; static IR drop 0.11 % of the block's own; wire 5.97 m with no
router violation; DRC and LVS clean; coverage 99.7 % of lines and 99.5 %
of branches; mutants 28 of 30 and 20 of 20.

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

::

    git clone <repository> gaibandha_cal && cd gaibandha_cal
    git checkout 135e233
    make signoff SIGNOFF_FLAGS=--release
    make check_views check_views_bad

The ``lock`` check compares the project's limits with the locked copy kept
beside the checkout; elsewhere it does not apply. The flow runs on 8 threads
(fixed in the Makefile) and repeats exactly: the release build's final DEF
equals byte for byte that of the trial build of the same settings
(``trial4``), and the fresh clones of ``full6`` and ``full7``
gave the same final DEF as well. The views (GDS, LEF, Liberty
at the slow and fast corners, netlist, SPEF at both corners, SDC of each
mode) are then in ``build/gaibandha_cal/views``.

Open items of release 1.1
-------------------------

The README lists every open item with its reason. In short:

* The channel count is 3, not 4, with six SRAMs, not eight, by the
  specification's size rule.
* The element correlator's update rounds the loop error by ``elem_shift``,
  which leaves a dead zone for the estimates' own feedback. With a perfect
  DAC the estimates wander to 1.33 times the bound of the Calibration
  section. A 32-bit accumulator form that meets the bound in the model does
  not fit the frozen outline.
* The element loop needs a busy input (a tone with at least 1 level rms of
  noise), because a quiet input makes the data-weighted averaging repeat
  its select patterns.
* The flow's timer reads the paths between the AXI4-Lite ports 0.10 to
  0.23 ns below the sign-off command's on identical parasitics, because it
  takes the early arrival of the port budgets' reference pin on the capture
  side. It errs on the safe side.
* The sign-off command's ``rtl`` check rests 2,482 of its 37,977 compare
  points (registers of the CIC integrators) on 20,000 random cycles; the
  project's own equivalence check proves them.
* Metal density is not checked by the DRC run, and the IR drop is the
  block's own share with ideal feeds on its TopMetal2 pins.
* The kit's extraction rules are nominal only, so the corner SPEFs (the
  sign-off command's) and the Liberty models rest on capacitance scaled by
  1.12 and 0.88.
* Mutants 10 and 13 survive, and the upper clip of the corrected sample is
  not covered.
