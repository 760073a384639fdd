Release 1.0
===========

Release 1.0 of Gaibandha-CAL is meant to be the frozen RTL (commit 66c947e)
laid out at the frozen outline (die 2118.24 um by 1701.00 um) and signed
off by a whole sign-off run. The hand-off views are built by ``make views``
from that layout. The layout built from commit 8406933 is not signed off
yet: its whole sign-off run ``lead_full4`` passed 28 checks and failed
``slack``, with setup 0.14 ns short at the slow corner on 25 endpoints.

The release run itself (``signoff run signoff/gaibandha_cal.toml
--release`` on a build from a fresh clone) has not been made. It is cut
only once the locked limits hold the die area of the frozen outline as a
goal, and they don't yet. Until then this release is not cut.

Open items
----------

The README lists every open item with its reason. In short:

* Setup at the slow corner misses by 0.14 ns on 25 endpoints of the
  frozen layout, which ``signoff/pending`` lists. An ECO round with the
  sign-off parasitics has not been run, nor ``make signoff`` from a fresh
  clone.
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
* Global routing of the frozen netlist leaves one track of overflow against
  the adjusted capacity at one gcell edge. The detailed router ends with no
  violation.
* The kit's extraction rules are nominal only, so the corner SPEFs and the
  Liberty models rest on capacitance scaled by 1.12 and 0.88.
