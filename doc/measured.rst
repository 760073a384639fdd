Measured loop latency, clock trees and calibration
==================================================

These figures come from the layout built from commit 135e233 by ``make
signoff SIGNOFF_FLAGS=--release`` in a fresh clone with an empty build
folder, whose RTL is the frozen RTL of commit 66c947e, and from the
release run ``release1`` of that layout, which ended in SIGNOFF PASS. They are the
project's own measurements of the targets that the sign-off command does
not judge directly, and the sign-off command's figures of power and drop.

LMS loop latency
----------------

``make lms_loop`` runs the unit bench ``tb/lms_loop_tb.sv`` on
``lms_canceller``. It marks samples entering the cancellation filter and
counts the core edges until the taps take the update made with each
sample's own error, and it checks that every update completes in one cycle.

=================================================  ========  ======
Figure                                             Measured  Target
=================================================  ========  ======
Sample entering the filter to its own tap update   5 edges   7
Cycles per tap update                              1         1
=================================================  ========  ======

The count includes the entry edge and the update edge. With
``+max_latency=4`` the bench fails, and ``make lms_loop_bad`` checks that
it does.

Clock trees
-----------

``make clock_report`` reads the final DEF with the corner SPEFs of the
views, which are the sign-off command's extraction of that DEF, and the constraints of each mode, with 5 % early and late derates.
Insertion is the latest arrival at any sink, and skew the latest late
arrival less the earliest early arrival over the registers, so it includes
the derate on the branches that two registers don't share. Both modes give
the same figures.

========  ======  ========  =============  =========
Clock     Corner  Sinks     Insertion      Skew
========  ======  ========  =============  =========
core_clk  slow    12,841    2.675 ns       0.544 ns
core_clk  fast    12,841    1.169 ns       0.242 ns
axil_clk  slow    170       2.430 ns       0.335 ns
axil_clk  fast    170       1.062 ns       0.142 ns
========  ======  ========  =============  =========

The targets are 2.7 ns of insertion and 0.6 ns of skew at the slow corner.
The insertion of ``core_clk`` meets its target by 25 ps and its skew by
56 ps. On the layout of the earlier settings (balance step 0.06 ns,
closure aim 2.66 ns; runs ``full6`` and ``full7``) the same
report read 2.679 ns and 0.503 ns, with setup at +0.021 ns (see the run
record "Release 1.0: the outline in the limits, a wider setup margin, and
the release run"). With only one corner loaded in a session, the report
gave the same figures at each corner (checked on the build of
``full7``). The sinks include the SRAM clock pins and the clock-gate
pins. Each SRAM's ``A_CLK`` arrives at 2.29 to 2.46 ns at the slow corner
(1.03 to 1.08 ns at the fast one). Between each ``A_CLK`` and its 32 read
capture flops, which take ``A_DOUT`` directly with no cell in front of
them, the skew with derates is 0.41 to 0.43 ns at the slow corner. The flow's final report
gives the SRAM read paths 0.47 to 0.48 ns of setup slack on its own
extraction.

The tree of ``scan_en`` in the shift mode, from the flow's final report:
1,862 buffers in 6 levels to 13,005 scan-enable pins, with an insertion of
1.24 to 1.83 ns at the slow corner (0.58 to 0.83 ns at the fast one) and
a setup slack of 26.97 ns and a hold slack of 0.98 ns there (28.48 ns and
0.45 ns at the fast corner).

Calibration
-----------

The convergence figures of the three loops are those of the
specification's Calibration section, from runs of the reference model on
the behavioural modulator source:

=============  ==================================  ===============================
Loop           Acceptance                          Result
=============  ==================================  ===============================
LMS taps       a quarter of the tap rms within     met: from 14,500 to 15,000
               100,000 cycles                      cycles, 0.06 left
Combiner       a quarter of the injected errors    met: offset by 72,704, gain by
               within 400,000 cycles               118,528 cycles at worst
Elements       a quarter of the 1 % errors from    met on seeds 1 to 3 (by 2.8
               cycle 4,000,000 on, and a perfect   million cycles), missed with a
               DAC within 167,772 LSB              perfect DAC (222,312 LSB)
Null test      output gain within 0.1 dB           met: at most 0.0025 dB
=============  ==================================  ===============================

The output spectrum of the Calibration section gains about 29 dB in-band
when the loops are calibrated one after another (-42.3 to -71.6 dBFS on
seed 1).

Power and IR drop
-----------------

The release run ``release1`` measured 180.1 mW at the slow corner on the
workload run (45.9 mW of it in the clock tree, 91.2 mW in the sequential
cells, 42.5 mW in combinational cells, 0.4 mW in the SRAMs and 0.13 mW of
leakage), and a static IR drop of 0.11 % (1.15 mV) on ``VDD`` and 0.10 %
(1.04 mV) on ``VSS`` of the block itself, fed on its own TopMetal2 pins,
against the limit of 3 %.

Timing
------

The same run read a setup slack of +0.184 ns at the slow corner (element
correlator of channel 0, ``u2_error[1]`` to ``step[19]``) and a hold slack
of +0.077 ns, over both modes and three corners, on 88,467 timed
endpoints.
