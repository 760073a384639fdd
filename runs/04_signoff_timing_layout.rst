Timing and layout groups of sign-off
====================================

With port buffers, gate leaves built first and the ECO stage in the flow, the
timing and layout groups of sign-off were run on the final layout
(``signoff run signoff/gaibandha_cal.toml -j 8 --only timing,layout``, 8 min).
Every check of both groups passed::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    figures: ... cell_area_um2=2.0801e+06 wire_length_um=5.2156e+06 power_mw=203.52
             setup_slack_ns=0.10121 hold_slack_ns=0.075122

Sign-off notes that the kit's extraction rules are nominal only, so its slow
and fast corners scale their capacitance by 1.12 and 0.88. The hand-off SPEFs
are made the same way. The IR check fed each supply over all its TopMetal2
pin shapes, which shows little of the grid.

The flow's own summaries had reported an overflow of 3 after global routing
in every run since the first. That figure came from a congestion report left
over from the first run, because the router writes the report only where it
finds congestion. The route stage now deletes old reports first, and the real
overflow of these runs is 0. It stops before detailed routing if an overflow
remains.

============================= ============ ============
Figure                        Flow (final) Sign-off
============================= ============ ============
Worst setup slack (ns)        0.040        0.101
Worst hold slack (ns)         0.070        0.075
Router DRC markers            0            0
Overflow after global route   0            n/a
Power (mW)                    not measured 203.5
============================= ============ ============

Not run here: the function, logic and decks groups (DRC and LVS), which the
whole run of ``make signoff`` covers.
