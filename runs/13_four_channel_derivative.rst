Four-channel derivative: the partition cal_channel and the top level gaibandha_cal_x4
=====================================================================================

The derivative ``gaibandha_cal_x4`` serves all four receivers with eight
SRAMs. At about 162,000 synthesized cells it is past what one flat level
signs off on this machine, so it is built as the hardened partition
``cal_channel``, laid out once and placed four times, under a top level
that holds the SRAMs, the readout, the registers and the clock trees (see
the specification, Four-channel derivative).

The three-channel level stays as released
-----------------------------------------

``cal_channel`` gained ``scan_in[3:0]`` and ``scan_out[3:0]``, which
``gaibandha_cal`` wires to its first scan ports. At three channels they are
unread and constant, and synthesis of the changed RTL gave a netlist
byte-equal to the frozen one, which the project's equivalence check proved
equal to the changed RTL with scan held at 0. The flow rebuilt from it (run
``keep3``, ``make finish`` at commit 4978951) gave a final DEF and netlist
byte-equal to those of the release run ``release1_1``. The whole sign-off
of that build in a clean clone of 4978951 ended as before::

    SIGNOFF PASS gaibandha_cal: 30 passed; not applicable: frozen, rebuilt, levels, faults
    Elapsed (wall clock) time (h:mm:ss or m:ss): 59:20.49
    Maximum resident set size (kbytes): 10825472

and every own check of ``make signoff`` passed on it (TopMetal2 spacing,
four-state reset on the RTL and the final netlist, reset crossings, clock
report, equivalence, scan shift of 16 chains, LMS loop and its bad bound).
The whole sign-off of the same build in a clean clone of commit a03c8aa,
with the bench's new check and every later change of the project (run
``final3``), ended the same way in 49 min 41 s with 11.3 GB.

First synthesis and outline
---------------------------

``cal_channel`` synthesized alone to 40,084 cells and 3,783 flops
(534,618 um2, 609,928 um2 with scan flops), and the top level with the
partition as a black box to 3,617 cells and 1,102 flops (77,990 um2,
99,971 um2 with scan flops). Both netlists were proved equal to their RTL.
The released rule gives a core of 4,659,669 um2, fixed at 2414.88 x
1931.58 um (die 2435.04 x 1954.26 um), and the partition's column gives it
590.40 x 1542.24 um. The 18 scan chains follow from 4 x 3,783 + 928 + 174
flops (design-review finding DX-1).

Partition runs
--------------

Each run is ``make finish views DESIGN=cal_channel`` on 8 threads (about
5 minutes from synthesis to views). Timing is on the extraction, which
equals sign-off's: setup in the functional mode at the slow corner, hold at
the fast corner. Insertion is earliest / mean / latest flop at the slow
corner with the 5 % derate.

======  ================================================  ========  =======  =====  ===================  =====
Run     Change                                            Overflow  Setup    Hold   Insertion (ns)       Skew
======  ================================================  ========  =======  =====  ===================  =====
cc1     first flow: 16 taps behind a trunk buffer         1 / 1     +0.166   0.108  1.393/1.538/1.685    0.292
cc2     routability-driven placement, taps balanced on    0 / 0     +0.135   0.108  1.396/1.551/1.712    0.316
        their latest flop
cc3     and leaf balancing in the tree stage              1         stopped
cc4     and via stacks of two cut columns under the       0 / 0     +0.104   0.094  1.408/1.561/1.725    0.317
        TopMetal1 straps
cc5     and leaf balancing in the closure stage           0 / 0     +0.104   0.088  1.433/1.577/1.727    0.293
cc6     8 taps, trunk kept                                0 / 0     +0.120   0.088  1.395/1.558/1.703    0.308
cc7     H-tree root at the pin, 16 taps                   0 / 0     +0.141   0.088  1.368/1.508/1.656    0.288
cc8     root at the pin, 8 taps                           0 / 0     +0.190   0.087  1.301/1.466/1.610    0.309
cc9     and leaf buffers of three sizes                   0 / 0     +0.129   0.082  1.306/1.477/1.626    0.320
cc11    and delay in front of small clock gates           0 / 0     +0.134   0.088  1.337/1.465/1.602    0.265
======  ================================================  ========  =======  =====  ===================  =====

In cc3 the one overflowing gcell edge lay under a TopMetal1 strap, with a
capacity of 10 tracks against 24 elsewhere: the full-width via stacks of
the grid closed seven upright Metal2 and Metal4 tracks in every row. Stacks
of two cut columns (cc4) removed it. In cc1 the closure stage first failed
because it sized fixed port buffers until they overlapped, so fixed cells
are now left out of its sizing. Global route read setup 0.5 to 0.7 ns worse
than the extraction (cc11: -0.522 ns there, +0.179 ns after the ECO stage),
so the partition's timing was judged after extraction.

cc11 is the partition's layout. Its worst setup path runs from
``lms_shift[1]`` into an LMS tap, the path that synthesis named first, and
its worst hold path from ``rst_n`` at the fast corner. The clock tree has
an H-tree root (``sg13g2_buf_16``) at the ``clk`` pin, two levels to 8
taps, 11 tap balancing buffers and 475 leaf delay buffers. The four sign
copies of the LMS canceller reach their 384 taps with 1.0 to 1.33 ns to
spare. A rebuild from synthesis gave a byte-equal DEF and netlist.

The whole sign-off run of cc5 failed two checks: ``exceptions``, because
the case analysis of ``scan_en`` had a one-word comment (commit 17d67e2
gives it its reason), and ``record``, which needs a row of the level in
``runs/signoff.csv``. The run ``cc_rec`` of cc11 with ``--record`` wrote
those rows and ended::

    SIGNOFF PASS cal_channel: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    Elapsed (wall clock) time (h:mm:ss or m:ss): 11:18.97
    Maximum resident set size (kbytes): 3873108

=====================================  ===============================  ==========
Figure (run cc_rec)                    Measured                         Limit
=====================================  ===============================  ==========
Setup, func, slow / typ / fast         +0.134 / +1.428 / +2.146 ns      0
Hold, func, slow / typ / fast          +0.299 / +0.171 / +0.088 ns      0
Clock latency, slow (sign-off's)       1.465 ns
Clock skew (sign-off's)                0.119 ns
Power on the x4 workload, channel 0    59.5 mW
IR drop from the TopMetal1 pins        0.227 % (2.45 mV)                1.5 %
Cells (synthesis / placed)             40,084 / 46,134                  80,000
Utilization                            76.9 %
Wire                                   1.55 m
Router violations, DRC, LVS            0, clean, clean
=====================================  ===============================  ==========

Top level runs
--------------

Each run is ``make finish views DESIGN=gaibandha_cal_x4`` on the partition
views named, about 2.5 minutes on 8 threads. Setup and hold are the flow's
worst functional slacks at the slow and fast corners; insertion and skew of
``core_clk`` come from the flow's own report over the top level's registers
and each partition's pin arrival plus its view's clock-tree latency.

================================  ===============  ===========  =================  ==========================
Partition views                   Overflow         Router       Setup / hold (ns)  Insertion / skew (ns)
================================  ===============  ===========  =================  ==========================
stand-in LEF from the plan        119, then 0      407, then 0
early views                       19, 1, then 0    0            +0.047 / +0.013    2.514 / 0.50, then 0.471
first final views                 0                0            +0.068 / +0.017    2.315 / 0.400
views of an earlier cc layout     0                0            +0.065 / +0.016    2.352 / 0.451
final views (cc11)                0                0            +0.054 / +0.056    2.231 / 0.411
================================  ===============  ===========  =================  ==========================

On the stand-in the channel above the partitions overflowed until its cell
density was held to 30 %, and 407 Metal1 shorts came from rows of the left
strip that ended one site short of partition 0. On the early views the
channel's density went to 15 % with a Metal1 reserve of 0.3, and the leaf
buffers that the tree builder had put under the partitions' clock pins were
taken out. With the final views, global routing without timing priority
gave no overflow on four of four placements, where with it one placement
kept two tracks, so the top level routes that way. The overflow that kept
coming back was a single Metal1 track just above the partitions' top pins.

The flow's setup figure of +0.054 ns is that of the ``axil_clk`` port
groups, which the flow's timer reads 0.10 to 0.23 ns more pessimistic than
sign-off (see the release 1.1 record). The whole sign-off of the top level
on that layout (run ``x4_whole2``, after the run with ``--record`` that
wrote its rows of ``runs/signoff.csv``) ended::

    SIGNOFF PASS gaibandha_cal_x4: 31 passed; not applicable: frozen, rebuilt, faults

in 451 s with 6.28 GiB summed over its processes (2.44 GiB the largest).
Its DRC takes the partition as a black box, because the partition's own
whole run passed. A DRC of the merged layout with the partition's content
and the kit's extra rules, on views of an earlier partition layout, passed
in 59 minutes with 28.1 GiB.

=====================================  =========================================
Figure (run x4_whole2)                 Measured
=====================================  =========================================
Setup, func, slow / typ / fast         +0.249 / +0.510 / +0.647 ns
Hold, func, slow / typ / fast          +0.230 / +0.146 / +0.095 ns
Clock latency and skew, top registers  2.006 ns, 0.209 ns (sign-off's own)
Power on the workload                  244.5 mW, 238.6 mW of it the partitions
IR drop from the TopMetal2 pins        0.145 % (1.57 mV), limit 1.5 %
Cells (synthesis / placed)             3,617 / 7,536 (705 of them antenna
                                       diodes), limit 12,000
Wire                                   0.77 m
Router violations, DRC, LVS            0, clean, clean
=====================================  =========================================

Flat timing
-----------

``make flat_timing`` on the final layouts of both levels (partition cc11,
top level of the final views), both modes at both corners with 5 % OCV:

==============================================  ==========================
Figure                                          Measured
==============================================  ==========================
Setup, func / shift, slow                       +0.249 / +12.592 ns
Hold, func / shift, fast                        +0.088 / +0.088 ns
Into the partitions, setup / hold, slow         +0.486 / +0.616 ns
Out of the partitions, setup / hold, slow       +1.317 / +0.764 ns
LMS tap update in each partition, setup / hold  +0.997 / +0.784 ns
core_clk insertion, slow with OCV (16,068)      2.231 ns (limit 2.7, aim 2.55)
core_clk skew, slow with OCV                    0.492 ns (limit 0.6, aim 0.45)
core_clk skew over the flops alone              0.411 ns
axil_clk insertion and skew (174)               2.077 ns, 0.271 ns
==============================================  ==========================

The ``core_clk`` figures count every flop of both levels and the eight
SRAM clock pins. The skew aim of 0.45 ns is missed by 42 ps, because the
SRAM clock pins lead their capture flops by design (the SRAM read leaves
about 0.29 ns of the cycle for wire and skew) and are the earliest sinks.
Over the flops alone the skew is 0.411 ns. The top level's tree was
changed in each of the top level runs above (the leaf buffers under the
partition clock pins taken out, the band's registers balanced on the
partitions' view latency, the rebalancing at closure), which took its own
measure over the top level's registers and the partition pins from 0.50 to
0.411 ns, but no attempt moved the SRAM clock pins, whose lead is what the
flat figure over every sink still carries. Before the last partition and
top layouts the same script read 2.352 ns and 0.535 ns.

The run from a fresh clone
--------------------------

``make signoff DESIGN=gaibandha_cal_x4`` ran in a fresh clone of commit
5198773 beside the lock folder, with an empty build folder, from 17:07 to
17:36 UTC (run ``x4_signoff``, 28 min 56 s, 3.9 GB the largest process).
A first attempt on commit 84414ad stopped at the partition's GDS: the
partition's make had inherited the top level's list of layouts to merge,
which named the partition's own views GDS before it existed, and commit
5198773 gives the partition a make of its own. The run rebuilt both
levels from the RTL, and the final DEFs of both levels equal those of the
runs above byte for byte. Its verdicts::

    SIGNOFF PASS cal_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS gaibandha_cal_x4: 31 passed; not applicable: frozen, rebuilt, faults

and every own check after them passed: equivalence of both levels (the
top level's with the partitions compared at their pins), flat timing in
both modes at both corners, scan shift through the 18 chains of 16,234
flops, TopMetal2 spacing of both GDS files, reset crossings over both
synthesized netlists (260 registers), the LMS loop bench and its bad bound,
and the four-state reset check of the four-channel RTL. The check lines
are in ``runs/x4_signoff_signoff.txt``.

Not run on the final layout: a DRC of the merged top level with the
partition's content and the kit's extra rules. It passed on views of an
earlier partition layout (59 minutes, 28.1 GiB); the whole runs check the
partition on its own and the top level with the partition as a black box.

CI
--

``bash .ci/run`` in a clean clone of commit 6519a50 with an empty build
folder and an empty ``HOME`` ran its three groups side by side and ended
``28 passed, 0 failed`` after 1,276 s (21 minutes), while the fresh-clone
sign-off of the derivative shared the machine. The longest group was the
released level's (its flow at full size), and the derivative's layouts
(partition through closure 329 s, its views 130 s, top level through
closure 61 s, with their checks) finished before it. The released level
alone had taken 1,027 s for the last release. On a clean clone of commit
7404bd6, with the machine to itself, the same command ended ``28 passed,
0 failed`` after 1,169 s (19.5 minutes).
