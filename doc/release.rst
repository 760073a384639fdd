Release 1.0
===========

Release 1.0 of Gaibandha-CAL is the frozen RTL (commit 66c947e) laid out
at the frozen outline (die 2118.24 um by 1701.00 um) and signed off with
the release bars. It is commit 135e233.

The release run
---------------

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

Rebuilding the release
----------------------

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

Open items
----------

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
* Thin clock margins: ``core_clk`` insertion meets its 2.7 ns limit by
  25 ps and its skew the 0.6 ns limit by 56 ps. Setup at the slow corner
  passes by 0.184 ns.
* The flow's own timing is nominal at every corner and counts 2 ohm a via
  cut, where sign-off scales capacitance by 1.12 at the slow corner and
  counts 20 ohm a cut; the closure stage times against the sign-off
  parasitics to close that gap, and the flow's extraction is not aligned
  with sign-off's.
* The sign-off command's ``rtl`` check rests 1,622 of its 37,977 compare
  points (registers of the CIC integrators) on 20,000 random cycles; the
  project's own equivalence check proves them.
* Metal density is not checked by the DRC run, and the IR drop is the
  block's own share with ideal feeds on its TopMetal2 pins.
* The kit's extraction rules are nominal only, so the corner SPEFs (the
  sign-off command's) and the Liberty models rest on capacitance scaled by
  1.12 and 0.88.
* Mutants 10 and 13 survive, and the upper clip of the corrected sample is
  not covered.
