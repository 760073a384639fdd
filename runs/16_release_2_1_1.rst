Release 2.1.1: timing models that agree with flat timing
========================================================

Release 2.1 passed sign-off at both derivative levels, but the project's
Liberty check failed at both, on the safe side. The partition's model asked
16.0 ps (slow) and 13.1 ps (typical) more setup on ``read_index[5]`` than the
partition's own timing, and the top level's model asked 13 to 39 ps more
hold on ``s_axil_wstrb[1]`` and ``[3]`` than flat timing. Release 2.1.1
changes how the models are written and nothing else. Every figure below
comes from the build of the release run ``release2_1`` or from the rec build,
whose final DEFs are byte-equal to it, unless a run is named.

Which timer is right
--------------------

``make model_study`` times the earliest paths of the two inputs under the
Liberty check's conditions in both timers, the layout tool's (which writes
the models) and OpenSTA's, and prints every arc of each ``sg13g2_a22oi_1``
on them with its table lookup. The paths run through input ``A1`` of
``u_axil_regs._1017_`` (``s_axil_wstrb[1]``) and input ``B2`` of
``u_axil_regs._1595_`` (``s_axil_wstrb[3]``). Earlier records named input
``B1``; it is on neither path, and both timers give it the same delays.

The cell's Liberty has two arcs from ``A1`` (``when`` A2 and B1, and one
without a condition) and three from ``B1`` and ``B2`` (``when`` A1 and not
A2, ``when`` A2 and not A1, and one without). For an early delay both timers
take the smallest of them, and they read the same table entries to 0.1 ps.
One entry by hand from the fast Liberty: ``A1`` falling at 0.0743 ns and
7.21 fF interpolates to 0.07456 ns between the index points 0.0186/0.0966 ns
and 1.0/23.4 fF; the layout tool prints 0.07457 ns, OpenSTA 0.07449 ns at its
own 0.0740 ns. The difference is one step that only the layout tool takes:

=========================  ==================  ===========  ===========
Arc (early)                Corner              Table value  "Switch
                                                            together"
=========================  ==================  ===========  ===========
``_1017_`` A1 fall to Y    slow                0.19602 ns   -27.9 ps
``_1017_`` A1 rise to Y    slow                0.18743 ns   -30.6 ps
``_1595_`` B2 fall to Y    slow                0.11465 ns   -34.9 ps
``_1595_`` B2 rise to Y    slow                0.13396 ns   -27.6 ps
``_1017_`` A1 fall to Y    fast                0.07457 ns   -11.6 ps
``_1595_`` B2 fall to Y    fast                0.04363 ns   -15.3 ps
any arc from B1 or A2      both                same         none
=========================  ==================  ===========  ===========

The layout tool treats the inputs of a gate that carry one signal as
switching together. On ``_1017_``, ``A1`` is the strobe and ``B2`` its
complement (through an inverter and a buffer), so it takes up to 35 ps off
the early delay. The cells' Liberty is characterized one input at a time and
holds no data for such a correction, and OpenSTA, openroad and the sign-off
command use the table value. OpenSTA is therefore the right timer here. The
hold slack of the two paths in the study differs by 31.7 and 38.9 ps (slow)
and 12.8 and 15.8 ps (fast), which is the check's failure.

The same step hid a second set of arcs. Run once as the flat side of the
partition's check (which had the layout tool on both sides), OpenSTA gave
four arcs a corner over 10 ps, all hold and all pessimistic in the model:

===================  ===========  ===========  ===========
Arc                  Slow         Typical      Fast
===================  ===========  ===========  ===========
``pn_enable`` hold   +38.2 ps     +25.2 ps     +16.1 ps
``lms_shift[3]``     +27.9 ps     +24.9 ps     +16.1 ps
``lms_shift[1]``     +14.9 ps     +15.9 ps     +12.7 ps
``lms_shift[4]``     under 10     under 10     +11.8 ps
``read_index[5]``    +16.3 ps     +13.5 ps     under 10
setup
===================  ===========  ===========  ===========

Run once as the flat side of the released level's check on release 1.1's
views (``make check_liberty DESIGN=gaibandha_cal
LIBERTY_SESSION=sta_session``), it gave nine arcs over 10 ps, all hold of
the AXI4-Lite write inputs and all pessimistic: ``s_axil_wstrb[0]`` to
``[3]`` at +33.6 to +46.0 ps (slow) and +14.9 to +18.8 ps (fast), and
``s_axil_wdata[16]`` at +12.4 ps (slow). The released level's models are
release 1.1's and are not written again here.

The partition's setup arc
-------------------------

The model's table of ``read_index[5]`` at the slow corner had its index
points at 0, 0.0186, 0.0391, 0.0966, 0.174, 0.329, 0.641, 1.263 and
2.504 ns. At the index point 0.0966/0.0966 ns it gave 1.53374 ns against the
flat 1.5178 ns, so interpolation (at most 1.6 ps between 0.0966 and 0.174 ns)
was not the cause. The error was a constant +16.3 ps along the whole row,
from 0 to 1.263 ns, and it did not move when the worst register was taken
out. The path merges with the other read index bits in the read-back
multiplexer, and ``scripts/other_inputs.tcl`` shows what the writer does:

=================================  ==================
Other inputs' transition (flat)    Setup figure
=================================  ==================
0 ns                               1.5174 ns
0.1 ns (the check)                 1.5179 ns
0.5 ns                             1.5209 ns
1.263 ns                           1.5257 ns
2.5 ns                             1.5338 ns
Model's table entry                1.5337 ns
=================================  ==================

The writer times each input with every other input at the end of the
transition axis, which is the design's max transition, 2.5 ns from the
cells, whatever the SDC sets. With ``set_max_transition 0.5`` the axis ended
at 0.496 ns and the entry fell to 1.5208 ns, as flat timing gives with the
other inputs at 0.5 ns.

The fix
-------

Both causes are settings of the writer, so the layout and the check stay as
they were:

* The derivative's views stage sources ``tools/model_timer.tcl``, which turns
  the joint-input timing off. The released level keeps its models.
* The partition's views stage sets a max transition a corner
  (``flow/cal_channel/model_transitions.tcl``). The top level's timing of
  release 2.1 (``scripts/partition_pin_slews.tcl``) gives the partition's
  input pins 0.046 to 1.055 ns (slow), 0.030 to 0.685 ns (typical, on the
  slow wires) and 0.019 to 0.375 ns (fast); the configuration inputs, driven
  across the die from the register file, are the slowest. With 15 % added
  and rounded up, the range is 1.25, 0.80 and 0.45 ns, and the slow axis
  now has its points at 0, 0.0186, 0.0389, 0.0966, 0.174, 0.329, 0.641 and
  1.246 ns. The pins' max transition in the model follows, and every pin of
  the top level stays below it.
* The partition's Liberty check runs in OpenSTA on both sides, as the top
  level's already did, so its flat side is not timed by the writer.

Nothing in the arc inventory moved: ``check_model_arcs`` compares every pin
and arc with the inventories of ``release2_1``'s models (1,089 lines at the
partition, 2,845 at the top level, minimum period and pulse width included).
``scripts/compare_liberty.py diff`` reads both models at the new index
points and midpoints:

=========================  ==========  ==========  ==========
Partition, new less old    Slow        Typical     Fast
=========================  ==========  ==========  ==========
Clock tree arcs            +0.21 ps    +0.37 ps    +0.17 ps
Pulse width                +0.03 ps    -0.02 ps    +0.03 ps
Minimum period             -3.60 ps    0.00 ps     0.00 ps
``pn_enable`` hold         -38.2 ps    -25.2 ps    -16.2 ps
``lms_shift`` hold         -32.2 ps    -25.2 ps    -16.1 ps
``read_index[5]`` setup    -8.4 ps     -8.0 ps     -6.3 ps
Every other arc            -8.3 ps     -4.7 ps     -4.1 ps
=========================  ==========  ==========  ==========

At the top level the clock arcs moved by at most 0.01 ps and the minimum
period by -0.43 ps (slow) and -0.33 ps (fast); the hold arcs of
``s_axil_wstrb[1]`` and ``[3]`` fell by up to 39.0 ps (slow) and 15.9 ps
(fast), those of ``s_axil_wdata`` by up to 10.1 ps. No arc of either level
grew by more than 0.4 ps. At the fast corner the partition's hold arcs moved
only where the joint-input step had acted, and all of them towards flat
timing.

Checks on the rec build
-----------------------

The release run below gave the same figures.

=======================  ======================================  ====================================
Check                    ``cal_channel``                         ``gaibandha_cal_x4``
=======================  ======================================  ====================================
Liberty (0.1 ns, 20 fF)  0 failures at slow, typical and fast;   0 failures at slow and fast; worst
                         worst +8.1 ps (``read_index[5]``        +4.7 ps (``scan_out[13]``
                         setup, slow)                            clock to output, slow)
Top's pin transitions    worst +6.4 ps (slow), +4.4 ps
                         (typical), +1.1 ps (fast)
Midpoints                worst +8.3 ps at 0.009 to 0.068 ns
                         (slow), +6.1 ps (typical), +1.8 ps
                         (fast); no figure over 10 ps
Faulty runs              fail as they must                       fail as they must
=======================  ======================================  ====================================

The refit of the top level on the new partition views found no scene under
its margin and made no repair; its timing of the kept layout equals release
2.1's to the printed picosecond, and the final DEF is byte-equal to release
2.0's (``make top_kept``).

The layout of release 2.1
-------------------------

A fresh clone of 75f52ce was built again from an empty build folder (release
2.0's starts, the partition, the top level and the views; 14 min 34 s). Its
final DEFs are byte-equal to ``release2_1``'s and its GDS equal in content:

======================  ===========================  ===========================
Level                   Final DEF, sha256            GDS content digest
======================  ===========================  ===========================
``cal_channel``         ``e023fe935b43c7f4...``      ``ae48ad938f9cf95c...``
``gaibandha_cal_x4``    ``cb61b68b00ee8261...``      ``aa49671e9413d60a...``
======================  ===========================  ===========================

``make release_layout`` holds every build to these, and its faulty run
fails on a moved cell and on a moved Metal1 wire.

The release run
---------------

The first attempt ran in a clone outside the project's folder, where the
sign-off command found no locked limits to compare (``lock`` not
applicable), and was stopped after a quarter of an hour. The second,
``release2_1_1a`` (fresh clone of 40cbaf0, 59 min 16 s, 4.4 GB), passed
both sign-offs and every own check, but the target ended with exit 2 on
``No rule to make target 'With'``: a word of a comment had slipped onto the
line that names release 2.0's placement summary, and make took it as a
target beside the checks across both levels. Release 2.1's run log has the
same line, where the failing Liberty checks hid it. Commit b84c4cc moves the
word back.

The release run ``release2_1_1`` (fresh clone of b84c4cc, empty build
folder, 09:17 to 10:14 UTC, 56 min 33 s, 4.7 GB the largest process) ended::

    SIGNOFF PASS cal_channel: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS gaibandha_cal_x4: 32 passed; not applicable: rebuilt, faults

and the target ended with exit 0, every own check passing.

Every sign-off figure of both levels equals release 2.1's, since the
sign-off times the partition alone and times the top level through the
partition's models only at its boundary, where no slack moved:

=============================  ==================  ==================
Figure                         Release 2.1         Release 2.1.1
=============================  ==================  ==================
``cal_channel`` setup, hold    +0.109, +0.078 ns   +0.109, +0.078 ns
``gaibandha_cal_x4`` setup     +0.233 ns           +0.233 ns
``gaibandha_cal_x4`` hold      +0.101 ns           +0.101 ns
Power, partition and top       59.7, 245.4 mW      59.7, 245.4 mW
Flat setup, hold               +0.233, +0.0925 ns  +0.233, +0.0925 ns
Insertion, skew (flat, slow)   2.241, 0.529 ns     2.241, 0.529 ns
Liberty check failures         1, 1, 0 and 2, 2    0, 0, 0 and 0, 0
=============================  ==================  ==================

The excerpt is in ``runs/release2_1_1_signoff.txt``. Nothing was left
unchecked that release 2.1 checked; the merged DRC was not run again,
because the GDS of both levels is release 2.1's in content.

Continuous integration
----------------------

``.ci/run`` on clean clones with an empty home folder: commit 036a104 (the
code of the fix, before the study targets) 34 passed, 0 failed in 1,320 s;
commit f9a8cfa (the release's code and records) 34 passed, 0 failed in
1,263 s. The later commits change documents only.
