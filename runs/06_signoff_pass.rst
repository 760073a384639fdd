Sign-off after the register names were fixed
=============================================

The whole sign-off of run 05 failed on ``rtl``, ``structure`` and
``record``, none of them in the layout::

    FAIL  rtl          5 of 6 items passed
            fail registers: 3009 of 9015 registers' next states differ from the RTL
            note: 4786 registers of the RTL have no partner: ...u_element_correlator.e1_part[271], ...
            note: 4786 registers of the final netlist have no partner: ...u_element_correlator.delayed_cnt_a[10][0], ...

Synthesis named the bits of unpacked arrays by element (``e1_part[0][0][0]``),
while the check's own reading of the RTL counts over the whole array
(``e1_part[271]``). Registers of the correlator, the LMS partial sums and the
read capture flops therefore found no partner, and every register that they
feed differed. Synthesis now names array bits the same way (commit f2a4b26),
which changes no logic. The equivalence reference follows it. The constant
outputs (``m_axis_tkeep[3:0]`` and bit 0 of both responses) and the unread
inputs (address bits 1:0, data bits 23 and 28 to 31) are fixed by the
interface and are now listed with their reasons.

The layout was built again from f2a4b26 into a build folder of its own
(``make BUILD=build/full/gaibandha_cal finish views``, 6 min 24 s) and signed
off as run ``full2`` with ``--record``::

    PASS  rtl          7 of 7 items passed, 1229 s
            note: not a full proof: 1228 of 42450 compare points rest on 20000 random cycles
    PASS  structure    7 of 7 items passed, 74 s
    PASS  drc          3 of 3 items passed
            note: density was not checked
    figures: ... power_mw=205.19 setup_slack_ns=0.12213 hold_slack_ns=0.073889
    SIGNOFF PASS gaibandha_cal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

========================  ===========  ===========
Figure                    Run 05       full2
========================  ===========  ===========
rtl registers unmatched   4786         0
Setup slack (ns)          0.101        0.122
Hold slack (ns)           0.075        0.074
Power (mW)                203.5        205.2
Verdict                   FAIL         PASS
========================  ===========  ===========

The rtl check took 21 minutes instead of 71. Its 1,228 points in the CIC
sums rest on random cycles, as the check allows, and the equivalence proof
of the project (``make equivalence_final``) covers them by proof.
