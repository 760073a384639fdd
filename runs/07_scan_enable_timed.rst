scan_en timed in shift mode, on a tree of its own
=================================================

Both modes held ``scan_en`` by case analysis, low in ``func`` and high in
``shift``. Neither the flow nor sign-off therefore timed its net, nor the step
from the last shift edge to the capture edge at 25 MHz. The net itself had
been grown by the repairs of placement into 2,595 buffers and inverters, most
of them ``sg13g2_buf_1`` and ``sg13g2_inv_1``, 29 cells deep from the port to
the deepest SCE pin.

With ``scan_en`` free in the shift constraints, a timing session of our own
read the committed layout of run ``full2`` with that run's own sign-off
parasitics. The scan enable missed hold at the fast corner on a flop only two
cells behind the port, and took 9.6 ns to reach the farthest SCE pin at the
slow corner::

    g_channel[0].u_channel.u_interleave_combiner.acc_offset[12]$_DFF_PN0_/SCE (sg13g2_sdfrbp_1)    1.01    0.98   -0.04 (VIOLATED)

Fix
---

The shift constraints now leave ``scan_en`` free and give it 10 ns against
both clocks, as the scan inputs have, with a minimum of 0. The specification's
port entry for it in the shift mode is ``input_ns = [0.0, 10.0]``. The
functional mode still holds it low. ``scan_mode`` stays held high in shift.

After global placement, the place stage takes every SCE pin off whatever tree
synthesis and the placer have left, and builds one from the placed pins up.
Each level halves its sinks across the longer side of their box until no
group has more than 8, and puts one buffer at the centre of each group (or at
the member nearest it, where the centre lies on an SRAM). The tree has the
five levels that 14,496 pins and a fanout of 8 need, plus a buffer at the port:

=========  ==================  =======
Level      Cell                Count
=========  ==================  =======
port       ``sg13g2_buf_16``   1
5 (root)   ``sg13g2_buf_16``   1
4          ``sg13g2_buf_16``   4
3          ``sg13g2_buf_8``    29
2          ``sg13g2_buf_4``    227
1 (leaf)   ``sg13g2_buf_2``    1,812
=========  ==================  =======

Two first tries failed. In the first, the port buffer drove the four top
buffers directly, over 2.8 mm of net with a slew of 2.5 ns at their inputs, and
the tree was left open to the repairs. The repairs behind the clock tree sized
its upper levels down to ``sg13g2_buf_2`` and ``sg13g2_buf_1`` and added 260
buffers, and the clock tree stage reported 11 cells from port to pin and up to
5.9 ns of insertion at the slow corner. The tree now ends in one root buffer,
and its cells and nets are marked do-not-touch, so it reaches sign-off as
built. In the second, each net had the name of the buffer that drives it. The
sign-off parasitics check then failed::

    fail slow_1p08V_125C: 2073 of 128012 loaded nets have no or partial parasitics (unrouted or open?): scan_enable_1_0, ...

The SPEF reader took an inner node such as ``scan_enable_2_86:73`` for a pin
of the instance ``scan_enable_2_86`` and dropped it, so the timing of those
nets had lost its wire load. Buffers are now named ``scan_enable_buffer_*``
and their nets ``scan_enable_*``.

Results
-------

The build ``make finish BUILD=build/scanen/gaibandha_cal``, started from the
synthesized netlist of ``full2``, was judged by
``signoff run ... --only timing,placement,routing,antenna`` as run
``scanen_timing``::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  sdc          21 of 21 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  routing      6 of 6 items passed
    SIGNOFF PARTIAL gaibandha_cal (not signed off): 11 passed; not run: ...

The figures of the tree below come from our own timing session on each
layout with the parasitics that sign-off extracted for it (``full2`` and
``scanen_timing``), in the shift mode with the new constraints. Insertion runs
from the port to the SCE pins.

=====================================  ===============  ===============
Figure                                 full2            scanen_timing
=====================================  ===============  ===============
Cells, port to SCE                     2,595            2,074
Levels (cells on the deepest path)     29               6
Routed wire of the tree (mm)           783.6            269.7
Cell area of the tree (um2)            17,979           20,690
Insertion, slow, min / max (ns)        0.231 / 9.581    1.397 / 2.192
Insertion, fast, min / max (ns)        0.090 / 3.527    0.626 / 0.955
SCE setup slack, slow / fast (ns)      19.30 / 25.92    26.70 / 28.36
SCE hold slack, slow / fast (ns)       0.064 / -0.038   1.222 / 0.511
=====================================  ===============  ===============

The flow's own reports of the final stage (nominal extraction) agree::

    scan_enable cells 2074 levels 6 sinks 14496
    scan_enable shift_slow insertion min 1.273 max 1.967 setup 26.880 hold 1.160
    scan_enable shift_fast insertion min 0.599 max 0.909 setup 28.400 hold 0.520

For the whole design, sign-off gave:

=====================================  ===============  ===============
Figure                                 full2            scanen_timing
=====================================  ===============  ===============
Timed endpoints                        84,408           98,904
Exceptions                             8                7
Setup slack (ns)                       0.122            0.212
Hold slack (ns)                        0.074            0.090
Cell area (um2)                        2,082,724        2,112,878
Wire length (um)                       5,795,016        5,322,934
=====================================  ===============  ===============

The 14,496 new endpoints are the SCE pins, and the exception that went is the
case analysis on ``scan_en``. The tree itself added 2,711 um2 of the 30,154
um2 of cell area. The rest came from the setup repair behind the clock tree,
which this run kept and which ``full2`` had taken back, since the repair
ended worse there than it began.

Not checked
-----------

- Only the timing and the placement, routing and antenna checks of sign-off
  were run on this build. DRC, LVS, the grid, power, drop and every logic and
  function check were not, and neither were the project's equivalence proof
  and scan shift simulation of the final netlist. The netlist differs from
  ``full2`` in the buffers of ``scan_en`` and in what the repairs chose.
- The figures of the tree at the sign-off corners come from our own session,
  because sign-off reports only the worst paths, and none of these is on
  ``scan_en``. The ``full2`` column was never run through sign-off with
  the new constraints.
- ``runs/signoff.csv`` was not recorded again. The exceptions, the timed
  endpoints and the wire length now differ by more than 2 %, so the check
  ``record`` will fail until the next whole sign-off is recorded.
- No hold buffer can be added to the tree, because it is kept as built. Its
  hold slack is 0.51 ns at the fast corner. A later layout that misses must
  change the tree itself, for example with a delay cell behind the root.
- The build used the netlist synthesized before the element correlator got
  its new update, and the tree has not yet been built on the new netlist.
- The capture cycle is timed at 25 MHz only, as the specification has it.
- The error checks of the tree builder and of its report were each seen to
  fail once on a bad database: the builder on an SCE pin behind an inverter,
  the report on an SCE pin cut from the tree.
