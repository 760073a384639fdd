Release 1.0
===========

Release 1.0 of Gaibandha-CAL is the frozen RTL (commit 66c947e) laid out
at the frozen outline (die 2118.24 um by 1701.00 um) and signed off. The
layout rests on commit 6d931c5: ``make signoff`` in a fresh clone of that
commit, with an empty build folder, rebuilt every stage and ran the whole
sign-off run ``lead_full6``, which ended ``SIGNOFF PASS gaibandha_cal: 29
passed``, and every own check of the project passed on the same build. The
hand-off views are built by ``make views`` from that layout, and ``make
check_views check_views_bad`` passed on them.

The release run itself (``signoff run signoff/gaibandha_cal.toml
--release`` on a build from a fresh clone) has not been made. It is cut
only once the locked limits hold the die area of the frozen outline as a
goal, and they don't yet. Until then this release is not cut, and the
figures above are those of the sign-off run without ``--release``.

Open items
----------

The README lists every open item with its reason. In short:

* The release run waits for the die area goal in the locked limits.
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
* The flow's own timing is nominal at every corner and counts 2 ohm a via
  cut, where sign-off scales capacitance by 1.12 at the slow corner and
  counts 20 ohm a cut; the closure stage times against the sign-off
  parasitics to close that gap.
* Setup at the slow corner passes by 21 ps, and ``core_clk`` insertion
  meets its 2.7 ns limit by 21 ps.
* Global routing leaves 1 track of overflow against the adjusted capacity
  at the closure stage (the flow allows 2). The detailed router ends with
  no violation.
* The kit's extraction rules are nominal only, so the corner SPEFs (the
  sign-off command's) and the Liberty models rest on capacitance scaled by
  1.12 and 0.88.
