Release 2.1: element estimates without the dead zone
=====================================================

Release 2.0 recorded one calibration acceptance as missed: with a perfect
DAC the element estimates reached an rms of 222,312 LSB against the bound
of 167,772 LSB, because the update rounds the loop error by
``elem_shift`` and drops the part that the estimates' own corrections add.
Release 2.1 fixes that in the derivative's partition ``cal_channel``, after
the RTL freeze and for that reason only, inside release 2.0's outline,
pins and port budgets, and keeps the three-channel level at release 1.1.

The form
--------

The reference model took the cheapest form first: the loop error is
divided by ``2^elem_shift`` and each modulator's remainder goes into its
next sample (error feedback). The model's fast path is held to the model
class edge by edge at ``elem_shift`` 0 and 3 before each study. On commit
f7a633a the long element study passed (19 min 15 s, four processes): a
quarter from cycle 2,000,000 at ``elem_shift`` 6 at the latest, at most
0.15 left, and 103,241 LSB with a perfect DAC. The null study passed too
(10 min 36 s), with element sets of 82,327 to 98,477 LSB. The short form
passes, and with ``--bad-sign`` it fails. Kept bits below the estimates'
LSB, the second form of the plan, were not needed and were not modelled.

========================  ==================  ==================
Figure                    Rounding (2.0)      Remainder (2.1)
========================  ==================  ==================
Quarter at shift 6, worst 2,800,000 cycles    2,000,000 cycles
Error left at shift 6     0.23                0.15
Perfect DAC, rms          222,312 LSB         103,241 LSB
Null run, element rms     214,711 LSB         98,477 LSB
========================  ==================  ==================

``elem_shift`` enters the partition 2.5 ns after the clock, so the update
loads it into a register of its own (``u1_shift``), and the remainder loop
starts from registers and closes within the U2 stage. Trial synthesis of
``cal_channel`` gave 40,039 cells and 3,817 flops (+34 of the 217 allowed)
and 493 um2 more before scan. A bench case written from the specification
(``element_shift_drop``, elem_shift from 15 to 0) then found the quotient
wider than its 15 bits after such a drop: the RTL wrapped it where the
specification's equations did not. The quotient now saturates in the
specification, the model and the RTL, which leaves 40,197 cells and
537,710 um2 before scan (+1,958 um2 against release 2.0), and the long
studies above were run again on that commit.

Levels
------

The level picks its form by the define ``ELEMENT_REMAINDER`` in the design
description, the flow's ``RTL_DEFINES`` and the bench defines. The
three-channel synthesized netlist stayed byte-equal to release 1.1's
(sha256 ba6b3f49...), and the released level's flow rebuilt a final DEF
byte-equal to ``release1_1``'s (6a2d7c48..., 20 min). ``make
released_netlist`` and ``released_def`` check both, and
``released_equal_bad`` fails on a netlist with one cell renamed.

Bench
-----

Three cases of the four-channel set exercise the new form:
``element_dead_zone`` (loop errors of 512 LSB at ``elem_shift`` 11, which
the rounding drops and the remainder form turns into steps),
``element_settings`` (``elem_shift`` changed six times and ``adapt_elem``
cleared and set while adapting) and ``element_shift_drop`` (the
saturation). The sign-off command takes twelve bench runs at most, so they
run behind ``select_patterns`` at both four-channel levels. On a bench
built without the define, ``element_dead_zone`` fails on all 144 estimate
reads (``make element_dead_zone_bad``, in CI). Every line and branch of the
new logic is covered. The mutants check drew one mutant in it at the top
level (``u1_shift`` stuck, caught) and one at the partition, mutant 21,
which drops the reset of ``u2_remainder``. That register loads zero at the
first edge in reset, since ``u1_shift`` resets to 0 and masks it, so no
port shows the change. A proof from reset on the whole correlator gave no
answer within 900 s; on the divided-error stage, cut out of the RTL by the
make rule (nothing else in the correlator reads it but through
``u2_error``), the equivalence tool proves it in about a second, and two
changes that the stage does show are found (``make mutant_proofs
mutant_proofs_bad``, 4 min 39 s in all).

The partition's layout
----------------------

The first layout of the new partition came out with its flop arrivals 45
to 51 ps later than release 2.0's at the slow corner. The H-tree split its
sinks by pins, so one tap served 815 flops against 305 of another, and its
deeper leaves set the aim to which every other tap was balanced. The H-tree
now splits where half of the flops lie on either side, a clock gate
counting with the flops behind it, and the taps are balanced to no earlier
than a set aim. At release 2.0's own aim of 1.623 ns the latest flop came
32 ps early; at 1.650 ns the window was met.

============  ====================  ====================  ====================
Slow corner   Release 2.0           First layout          Release 2.1
============  ====================  ====================  ====================
Earliest      1.350 ns              1.395 ns              1.367 ns
Latest        1.627 ns              1.678 ns              1.636 ns
============  ====================  ====================  ====================

With the saturated quotient the repair at the clock-tree stage strung a
buf_1, a buf_2 and a buf_8 in series in front of the select that fans out
to the LMS taps, and ``lms_shift`` then missed its budget by 0.163 ns in
the final report. The stage now takes out every buffer whose only load is
another buffer on a late path and repairs again (two removed): setup at
that stage went from -0.243 to +0.163 ns.

The top level
-------------

Flat timing of the new partition with release 2.0's top level passed in
both modes and corners with setup +0.233 ns, hold +0.092 ns, a ``core_clk``
insertion of 2.241 ns and a skew of 0.529 ns, as at release 2.0; the
extremes of the clock lie in the top level. A rerun of the top's own stages
with the new views moved 5,327 cells and replaced 14,976, because
placement and repair follow the partition's Liberty, so the top level is
kept instead. ``make frozen_start`` rebuilds both levels of release 2.0
from commit 04d0f52 (their final DEFs came out byte-equal to
``release2_0``'s), and the refit stage times release 2.0's closure database
with the new views. Every scene's slack came out equal to release 2.0's to
the picosecond. The first refit still repaired, for the AXI4-Lite setup
slack of 0.036 ns in the flow's own timing that release 2.0 signed off
with. It now repairs only a scene under both its margin and release 2.0's
slack, so the layout goes on unchanged, and the top level's final DEF is
release 2.0's byte for byte.

The sign-off command's frozen check then refused the top level's start
DEF: "frozen.start is the final layout itself". The top's frozen check
therefore compares release 2.0's final netlist (ports, netlist, logic),
and ``make top_kept`` shows the DEF byte-equal, with ``top_kept_bad``
failing on a copy with one cell moved.

The release runs
----------------

``make signoff DESIGN=gaibandha_cal_x4 SIGNOFF_FLAGS=--release`` in a fresh
clone of commit bc64a59 (attempt ``release2_1a``) passed the partition but
failed the top level's size, equivalence, gate simulation and record
checks: the refit no longer needs the top's synthesis, so a fresh build had
none to compare with. Commit f5eca22 synthesizes the top in the target.

The attempt ``release2_1b`` (commit f5eca22, 52 min 02 s, 4.3 GB) passed
both sign-off runs. Three own checks failed: the top level's Liberty check
(as listed at release 2.0), the scan shift, which stopped for want of the
kept top's placement summary (commit ba9f1fd takes release 2.0's), and the
port budget of ``rst_n``, whose flat slack of +0.493 ns fell 7 ps short of
the partition's own. CI on ba9f1fd then failed twice. The partition's
placed cells filled 0.7435 of the rows, over the placement density of 0.74
(release 2.0: 0.7335): the netlist was 1,958 um2 larger, and the placement
repair, aiming at the same setup margin, added about 6,000 um2 more than at
release 2.0. And the top level's own placement, which CI still runs,
stopped on ``s_axil_wstrb[1]``, whose net the timing-driven placement had
split before ``buffer_ports``. Commit 75f52ce caps the partition's
placement repair at the placement density (``-max_utilization 74``, 0.7397
of the rows) and buffers such a port. On that layout all 17 port budgets
were met (``rst_n`` +0.021 ns), so the cause of the 7 ps was not pursued
further. Its excerpt is in ``runs/release2_1b_signoff.txt``.

The run ``release2_1`` in a fresh clone of commit 75f52ce (2026-12-26,
04:33 to 05:25 UTC, 52 min 12 s with the rebuild of release 2.0, 4.8 GB the
largest process) ended::

    SIGNOFF PASS cal_channel: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS gaibandha_cal_x4: 32 passed; not applicable: rebuilt, faults

with ``signoff/pending`` empty and the goals met. Both levels' final DEFs
equal those of the build in the main checkout. Every own check of the
target passed, each faulty run failing as it must, but the Liberty checks:

* at ``cal_channel`` the setup arc of ``read_index[5]``, 16.0 ps above the
  partition's own timing at the slow corner and 13.1 ps at the typical one
  (9.1 ps on the layout of ``release2_1b``), on the safe side;
* at ``gaibandha_cal_x4`` the hold arcs of ``s_axil_wstrb[1]`` and ``[3]``
  (31.7 and 38.9 ps at the slow corner), as listed at release 2.0.

The clock window held (+17 and +9 ps at the slow corner, -1 and -11 ps at
the fast one), the 18 scan chains (16,370 flops) shifted, and flat timing
passed with setup +0.233 ns and hold +0.0925 ns. ``make merged_drc`` on the
same build: no marker (05:10 to 05:54 UTC, 44 min
03 s, 4.5 GB), and ``merged_drc_bad`` failed on its M1.b case, as it must.

====================================  ================  ================
Figure                                Release 2.0       Release 2.1
====================================  ================  ================
``cal_channel`` cells (synthesis)     39,999            40,197
``cal_channel`` flops                 3,783             3,817
``cal_channel`` placed fill of rows   0.7335            0.7397
``cal_channel`` setup / hold          +0.173 / +0.086   +0.109 / +0.078
``cal_channel`` flop arrivals, slow   1.350-1.627 ns    1.367-1.636 ns
``cal_channel`` power                 59.1 mW           59.7 mW
``gaibandha_cal_x4`` setup / hold     +0.233 / +0.101   +0.233 / +0.101
Flat setup / hold                     +0.233 / +0.086   +0.233 / +0.0925
Flat insertion / skew, core_clk       2.241 / 0.529     2.241 / 0.529
====================================  ================  ================

CI
--

``.ci/run`` on clean clones with an empty HOME: commit ba9f1fd failed the
partition's floorplan rule and the top level's own stages (see above);
commit 75f52ce passed, 33 steps, 0 failed, in 1,318 s, and commit 7551763,
whose later commits change documents only, 33 passed, 0 failed, in
1,322 s, both beside the release run or the merged DRC on the same cores.

Not done
--------

The second form of the plan, kept bits below the estimates' LSB, was not
modelled, since the first met the acceptance. The saturation of the
quotient is reached only by ``element_shift_drop``. Toggle coverage was not
measured. ``runs/signoff.csv`` was renewed for the checks whose figures
moved (size, placement, routing, slack, power, exceptions, bench and constrained at both derivative levels, on the release build).

