Release 2.0: the four-channel derivative released
==================================================

Release 2.0 is the four-channel derivative ``gaibandha_cal_x4`` with its
partition ``cal_channel``, beside ``gaibandha_cal`` release 1.1. The locked
limits of both levels now carry their outlines as goals on the die area
(``gaibandha_cal_x4`` 4,755,000 to 4,762,000 um2, ``cal_channel`` 909,000
to 912,000 um2), and the project's copies equal them (``signoff lock``
passes). The RTL and both outlines are as in the run record "Four-channel
derivative".

The merged layout
-----------------

The top level's whole sign-off checks DRC with the partition as a black
box against its LEF: its ``drc/checked.gds`` holds no cell of
``cal_channel``, with or without a ``report`` or ``netlist`` entry for the
partition. ``make merged_drc`` therefore runs the kit's KLayout decks
(main and extra rules, density left out since there is no fill) on the
hand-off GDS, which holds the partition's layout four times.

The first run, on the layout of ``x4_signoff`` (run ``mdrc1``, 41 min,
4.5 GB, ``--mp=4``), found one rule broken, ``metal1_pin_Offgrid``, with
4,096 markers, all in the SRAM band. The kit's SRAM layout itself has 128
Metal1 pin shapes off the 5 nm grid, and sign-off takes that SRAM as a
black box. The grid table was run again on a copy with the SRAM cell
emptied (run ``mdrc2``, 3.7 min) and found nothing, so every grid marker
came from the SRAM. ``make merged_drc`` now runs the grid table on such a
copy and every other table on the GDS as it is. No marker lay at the
boundary between the levels, so no flow changed for it.

``make partition_gds`` shows that the partition in the merged GDS is the
one its sign-off run judged: it checks the sha256 that the partition's
``report.json`` records for its GDS, counts the four placements and
compares the partition cell of both files by hashes of each cell's shapes
and placements, which the merge's renaming of cells does not change. It
fails on a copy with one Metal1 wire moved by 0.48 um and on a report that
names a GDS other than the one it judged (``make partition_gds_bad``).

Views checked at every level
----------------------------

``make check_views`` and ``make check_views_bad`` now serve every level.
The view SDC of each mode is read back against the level's constraints, the
Liberty models are timed as a cell against the level's own timing on its
SPEF (at ``gaibandha_cal_x4`` against flat timing of both levels, with the
partition's netlist and SPEF read under each of its four instances), and
the LEF pins are held to each level's floorplan. Each check fails on its
faulty view at each level: a functional view without the case analysis of
``scan_en`` and one that sources a helper, the setup arc of ``mod_sel[0]``
50 ps late, the slow model handed over as the fast one, and the first PN
pin moved to the left edge.

A fault of the Liberty check itself turned up on the way. It took the
first path group that the search returned for a port, which for ``rst_n``
of ``cal_channel`` is the recovery check, and so reported a false
difference of 0.42 ns. It now takes the worst group, which leaves the
released level's tables byte for byte as they were. It also compares the clock tree
path arcs and the two combinational arcs (``s_axil_awvalid`` to
``s_axil_awready``, ``s_axil_wvalid`` to ``s_axil_wready``), so the
released level compares 792 figures a corner in place of 776.

``make check_port_budgets`` (part of ``check_views`` at the top level)
lists each port budget of ``signoff/cal_channel.toml`` beside the slack of
the partition alone and the flat slack through the partitions' ports, per
mode, setup at the slow corner and hold at the fast one. On the layouts of
``x4_signoff`` the top level took more than its budget on five groups:

==========================  ========  ==============  ===========
Ports                       Budget    Top's share     Over by
==========================  ========  ==============  ===========
``mod_sel`` (input)         2.75 ns   2.877 ns        0.127 ns
``sample*`` (output)        1.5 ns    3.851 ns        2.351 ns
``read_data*`` (output)     2.5 ns    3.186 ns        0.686 ns
scan, functional mode       2.0 ns    3.121 ns        1.121 ns
scan, shift mode            11.0 ns   12.368 ns       1.368 ns
==========================  ========  ==============  ===========

The flat slack was positive on every group, so the design met timing, but
the partition's own sign-off had rested on budgets that the top level did
not keep. The budgets became the measured share with at least 0.2 ns
added. That changes the partition's synthesis (40,084 to 39,963 cells) and
so its layout, and the second round left ``read_data`` 0.268 ns over (3.868
ns on the new layout) and the shift-mode hold of ``scan_in[3]`` 7 ps
early. With ``read_data`` at 4.2 ns and the shift-mode hold of ``scan_in``
taken from 0.1 ns ahead of the mean clock, the partition synthesizes to
39,999 cells and every budget is met (worst margin +0.017 ns, on the hold
of ``mod_sel``). The shift-mode ``rst_n`` group is judged by its flat slack
alone, because the top level bounds its reset pins there by ``set_max_delay
20`` with no hold check, which has no clocked counterpart in the
partition's budget.

The top level's Liberty check fails on the hold arcs of
``s_axil_wstrb[1]`` and ``[3]``, where the model is 13 to 39 ps pessimistic
(``s_axil_wstrb[2]`` as well on the earlier layout). The flow's timer,
which writes the model, gives the path through ``sg13g2_a22oi_1`` (input
``B1``) 32 to 40 ps less delay than sta and openroad on the same netlist,
SPEF and constraints. Sizing up the top level's 94 input port buffers
whose output transition exceeded 0.2 ns (trial ``fix1``) left the
difference as it was, 40 ps with a 0.08 ns input transition, so the change
was taken out again, and choosing the delay calculator did not change the
flow timer's figure. The flat side runs in sta because the flow's timer
does not read the partition's SPEF under a partition instance. This stays
open.

One script per stage
--------------------

The level folders held copies of the released level's ECO, closure,
finishing, report, view and view-SDC scripts. The shared scripts in
``flow/`` now read the level's settings from ``LEVEL_FLOW_DIR`` and call
its steps from ``report_level.tcl``, ``closure_level.tcl``,
``eco_level.tcl`` and ``route_level.tcl``, and a stage rule takes the
level's own script only where its folder has one (floorplan, place and
clock tree stages). 19 copies, about 1,850 lines, went. ``duplicates
--most 40`` found 36 pairs in ``flow/`` afterwards, against 91 before.
Rebuilt with the shared scripts, every stage's DEF of all three levels was
byte-equal to that of its reference: ``gaibandha_cal`` to ``release1_1``
(14 min 49 s), ``cal_channel`` and ``gaibandha_cal_x4`` to ``x4_signoff``
(5 min 03 s and 2 min 33 s), and the LEF, Liberty and SDC views as well.
The scripts that stay in the level folders are listed with their reason in
``tools/README.rst``.

Surviving mutants
-----------------

Mutant 22 (``u_interleave_combiner.y`` at the partition, ``c1_gain`` at
the top level) and mutant 10 (``window_active`` at the released level)
drop a reset from a register that reloads at every edge from registers
that the same reset clears. Mutant 13 holds bit 31 of channel 1's pong
read capture at 0, a bit that is always written as 0. No input reachable
from reset shows any of them at a port, so no bench test was written.
``make mutant_proofs`` proves 22 (both forms) and 10 from reset with the
equivalence tool, on units behind the reset synchronizer with scan off,
in 4 min 24 s together; ``make mutant_proofs_bad`` finds a difference in
two changes that a port does show. The proof of mutant 13 gave no answer
within 900 s (twice), so its target fails and stays out of CI. The
mutants check still counts 10, 13 and 22 as survivors, because it judges
the bench. Coverage and mutants, measured again at each level, gave the
same figures as before.

Record runs and the release run
-------------------------------

With the budgets changed, both levels' whole sign-off ran on the rebuilt
layouts with ``--record`` (run ``rec``: ``SIGNOFF PASS cal_channel: 28
passed`` in 9 min 57 s and 3.8 GB, ``SIGNOFF PASS gaibandha_cal_x4: 30
passed`` in 7 min 18 s and 2.4 GB), which wrote ``runs/signoff.csv`` again
for both levels.

``make signoff DESIGN=gaibandha_cal_x4 SIGNOFF_FLAGS=--release`` then ran
in a fresh clone of commit 04d0f52 with an empty build folder, from 22:04
to 22:43 UTC (run ``release2_0``, 38 min 20 s, 3.8 GB the largest
process)::

    SIGNOFF PASS cal_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS gaibandha_cal_x4: 31 passed; not applicable: frozen, rebuilt, faults

Both runs judged the die-area goals (910,538 um2 and 4,758,701 um2) and the
throughput goal (8.0 cycles a sample), with ``signoff/pending`` empty and
the lock passing. The final DEFs equal those of the ``rec`` build byte for
byte. Of the own checks, all passed but two: the top level's Liberty check
on the two hold arcs above, and ``check_port_budgets_bad``, whose faulty
copy still looked for ``mod_sel`` at a budget of 3.0 ns and so stopped
before its first case. Commit a2cdc29 mends the pattern, and the target
passed when run again on the same build. Every other check passed:
equivalence of both levels, the view SDC, Liberty and LEF checks of the
partition and their faulty runs, the top level's view SDC, LEF pin and
port budget checks and their faulty runs, the partition GDS comparison
and its faulty runs, flat timing in both modes at both corners, the scan
shift through 18 chains of 16,234 flops, TopMetal2 spacing, the reset
crossings of 260 registers, the LMS loop and its bad bound, and the
four-state reset of the four-channel RTL. ``runs/release2_0_signoff.txt``
has the check lines.

===============================  ==================  ==================
Figure (run release2_0)          ``cal_channel``     ``gaibandha_cal_x4``
===============================  ==================  ==================
Setup, slow                      +0.173 ns           +0.233 ns
Hold, fast                       +0.086 ns           +0.101 ns
Power, slow, workload            59.1 mW             242.7 mW
IR drop                          0.218 %             0.144 %
Cells, synthesis / placed        39,999 / 45,964     3,617 / 7,362
Wire                             1.52 m              0.76 m
===============================  ==================  ==================

Flat timing in the same run: setup +0.233 ns, hold +0.086 ns, ``core_clk``
insertion 2.241 ns and skew 0.529 ns (0.397 ns over the flops alone),
``axil_clk`` 2.113 ns and 0.281 ns, paths into the partitions +0.440 ns and
out of them +1.185 ns of setup. The skew over every sink grew from 0.492 ns
on the layouts of ``x4_signoff``; the partition's own tree spreads over
0.276 ns in place of 0.265 ns, and the SRAM clock pins still lead.

``make merged_drc`` ran on the release build as a run of its own, from
22:43 to 23:27 UTC (43 min 45 s, 4.6 GB the largest process, ``--mp=4``):
the grid table on the copy without the SRAM's content found nothing in
200 s, and every other table, the extra rules among them, found nothing on
the hand-off GDS as it is. ``make merged_drc_bad`` then failed on M1.b as it
must, and ``make partition_gds`` had passed within the release target.

After the release run the view checks' shared steps moved into
``scripts/check_procs.tcl`` (commit a7799a8). ``make -k check_views
check_views_bad`` ran again on the release build at that commit, at the
partition and the top level, and on the views of ``release1_1`` at the
released level: every check and faulty run passed, but the top level's
Liberty check with the same two hold arcs a corner.

CI
--

``bash .ci/run`` in a clean clone of commit a2cdc29 with an empty build
folder and an empty ``HOME`` ended ``30 passed, 0 failed`` after 1,274 s
(21 minutes), while the merged DRC shared the machine. The benches group
now also runs ``make mutant_proofs`` and ``mutant_proofs_bad``. On commit
28f653b, the last before this record's last lines (later commits change
documents only), it ended ``30 passed, 0 failed`` after 1,255 s with the
machine to itself.

Not run
-------

The released level's whole sign-off was not run again, since its final DEF
is byte-equal to that of ``release1_1``. Its view checks with the changed
Liberty check ran on the views of ``release1_1`` (792 figures a corner,
worst 4.8 ps). The proof of mutant 13 gave no answer, and the Liberty
difference on ``s_axil_wstrb`` stays open.

