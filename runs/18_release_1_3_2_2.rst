Releases 1.3 and 2.2: CONTROL's reset value, and the tap checks in scan shift
=============================================================================

Two faults were found in RTL that both macros lay out. A reset of the
register interface alone loaded ``CONTROL`` with its reset value 0x700, so
all three loops adapted at the reset steps (``elem_shift`` 8, ``lms_shift``
12, combiner shifts 8) until software wrote ``CONTROL`` back, and a held
calibration was lost: every tap moved by 2,048 LSB an edge for the samples in
flight, and the element and combiner loops adapted on whatever the input
was. The integration notes promise that the core keeps running through such
a reset. Second, the two tap-update assertions of ``lms_canceller`` failed
at the first edge of a scan shift, where the test enable opens the taps'
clock gates and the tap registers load, and stopped the simulation.

Mends
-----

``rtl/axil_regs.sv`` resets ``CONTROL`` to 0x000 where ``ADAPT_RESET_CLEAR``
is defined. Release 1.1's frozen RTL leaves it out and keeps 0x700, so
``make released_netlist`` is still byte-equal to release 1.1's. The
derivative's levels define it (the top's synthesis and the benches), and
``gaibandha_cal`` gets it from ``eco/control_reset/control_reset.patch``,
which make applies to the ECO's copy after the remainder patch.

The tap checks are now off from the first edge with ``scan_en`` high until
the next reset. Taking them off while ``scan_en`` is high alone is not
enough, because after a shift the pipeline (``l4_update``, the sign copies,
the PN bits) holds shifted contents, and a probe of the bench with that form
failed 26 times from the first edge after ``scan_en`` fell. Neither term
reaches a netlist: the partition's final DEF is still release 2.1's byte for
byte.

Tests
-----

``reset_axil_hold`` (case sets ``eco`` and ``x4``, behind ``reset_axil``)
calibrates for 30,000 cycles, holds, reads every estimate twice 3,000 cycles
apart, resets the register interface alone for its minimum length, writes
``CONTROL`` and then ``STEP`` back at the first edge that takes an access,
and reads every estimate again 3,000 cycles later. Each read is checked
against the model and against the held value. ``make reset_axil_hold_bad``
builds the four-channel bench without ``ADAPT_RESET_CLEAR``, and the case
then fails on exactly the 167 of 192 reads that the model with 0x700 changes
(134 of 144 at three channels).

``lms_after_scan`` (every case set, behind ``pn_toggle``) raises
``scan_mode``, then ``scan_en`` for 64 cycles with the taps held, runs 8
cycles on the shifted contents, resets both domains and plays ``workload``
with the taps adapting and the checks live. ``make lms_after_scan_bad``
runs it with the two new terms taken out of the checks: 1,933 failed checks
in all three channels, the first at the second edge of the shift. A probe
with a doubled tap step after the mend failed first at edge 297, after the
reset, so the checks judge the taps again.

The bench takes ``CONTROL``'s reset value from the case set (0x700 for the
released set, 0 for ``eco`` and ``x4``). Regenerated cases change only in
``eco`` and ``x4`` (``registers`` and ``reset_axil``, and the new case).
Benches 12 of 12 at all four levels, coverage and mutants as before
(``gaibandha_cal`` 99.7/99.5 %, 28/30; ``gaibandha_cal_eco`` 99.7/99.5 %,
28/30; ``gaibandha_cal_x4`` 99.4/99.0 %, 29/30; ``cal_channel`` 99.2/98.4 %,
28/30, each with 20 of 20 control mutants).

Layout
------

The mend is the same at both levels: an AND of each adapt register's D
input with the register interface's reset, ``rst_n ? merged : 0`` in place
of ``rst_n ? merged : 1``. ``eco/control_reset/change.tcl`` (``make
control``) inserts three ``sg13g2_and2_1`` gates on a routed database with
fill taken out, places each in the nearest free sites to its register with
every start cell locked, joins it to the nearest net of the reset tree with
a load to spare, and routes only what changed.

At ``gaibandha_cal`` the stage runs on the element change stage's database,
which is release 1.2's layout. Its reference netlist now comes from a copy
with the remainder patch alone, because the copy with both patches maps the
element update's cones differently (2,761 cells against release 1.2's
2,775), which would have changed the element change. A first build put all
three gates on one reset net, whose buffer then drove 9 loads, and sign-off's
electrical check failed on fanout (limit 8). The stage now keeps to the
limit.

=========================  ==============================  ==============================
Figure                     ``gaibandha_cal`` (1.3)         ``gaibandha_cal_x4`` top (2.2)
=========================  ==============================  ==============================
Start                      release 1.2's change stage      release 2.0's closure database,
                                                           refitted (release 2.1.1)
Gates from their           11.94, 5.22, 3.78 um            4.26, 5.70, 9.48 um
registers
Start cells moved,         0, 0                            0, 0
resized
Router violations          0                               0
Setup, hold (flow)         +0.116 ns, +0.085 ns            +0.233 ns, +0.101 ns
                           (release 1.2: the same)         (release 2.1.1: the same)
Frozen figures             3,068 added, 2,444 removed,     3 added, 0 removed, 0 moved,
(sign-off)                 0 moved, 6,129 nets rerouted    19 nets rerouted
=========================  ==============================  ==============================

At the top level the 19 rerouted nets are the three gate outputs, the three D
nets that they take over, the reset net and 12 nets that the router moved to
make room. The sign-off frozen check of the top level now takes release
2.0's final DEF as its start, since the final DEF is no longer equal to it,
and ``make top_kept`` leaves ``make signoff``.

Proofs on the main build: the patched synthesis and the golden netlist
(release 1.1's synthesis with both changes at netlist level) equal to the
patched RTL, and the routed netlist equal to the golden one (``make
equivalence_eco``); the top's final netlist equal to its new synthesis
(``make equivalence_final``). Scan shift through all 18 chains of the
derivative and flat timing passed; ``release_layout`` passed with the
partition's DEF and GDS equal to release 2.1's.

Not checked
-----------

``reset_axil_hold_bad`` runs at four channels only. The shift of
``lms_after_scan`` in RTL opens the clock gates but moves no data along
chains, which only the scan shift of the netlists does. The ``registers``
case's reads described as reset values are reads of estimates that had
moved for 8 edges under 0x700; the text of the released set stays as it
is.

Release runs
------------

Each release run started from a fresh clone with an empty build folder and
``--release``.

==============  ========  =======================  ==========================================
Run             Commit    Level                    Result
==============  ========  =======================  ==========================================
release1_3a     82e3d1b   ``gaibandha_cal_eco``    sign-off FAIL, 20 passed: no patched copy
                                                   for design, bench, coverage, mutants,
                                                   gatesim, rtl, macros, power and ir; own
                                                   check ``reset_crossings`` could not run;
                                                   every layout check passed (1 h 20 min)
release1_3b     d9bd0a3   ``gaibandha_cal_eco``    SIGNOFF PASS, 31 passed; own check
                                                   ``reset_crossings`` found no synthesis of
                                                   the patched copy, and passed when run
                                                   again on that build after a4b15ac
                                                   (1 h 34 min beside CI run ``ci15``)
release1_3c     a4b15ac   ``gaibandha_cal_eco``    SIGNOFF PASS, 31 passed, every own check
                                                   passed (1 h 23 min, 14.0 GB)
release2_2      d9bd0a3   ``cal_channel``,         SIGNOFF PASS 30 and 32 passed, every own
                          ``gaibandha_cal_x4``     check passed (1 h 19 min, 4.6 GB)
==============  ========  =======================  ==========================================

The final DEF of ``gaibandha_cal`` is the same byte for byte in the main
build and in ``release1_3a`` to ``release1_3c``, and the top level's DEF of
``release2_2`` is the one whose digest ``make release_layout`` holds.
CI on a clean clone of d9bd0a3 (run ``ci15``) passed 45 steps with none
failed in 2,414 s, beside ``release1_3b``.
