Measured loop latency, clock trees and calibration
==================================================

These figures come from the layout built from commit 8406933 (``make
finish views``, build folder ``build/captest/gaibandha_cal``), whose RTL is
the frozen RTL of commit 66c947e, and from the whole sign-off run
``lead_full4`` of that layout. That run failed setup at the slow corner by
0.14 ns on 25 endpoints, so these are the figures of a layout that is not
signed off. They are the project's own measurements of
the targets that the sign-off command does not judge directly.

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
views and the constraints of each mode, with 5 % early and late derates.
Insertion is the latest arrival at any sink, and skew the latest late
arrival less the earliest early arrival over the registers, so it includes
the derate on the branches that two registers don't share. Both modes give
the same figures.

========  ======  ========  =============  =========
Clock     Corner  Sinks     Insertion      Skew
========  ======  ========  =============  =========
core_clk  slow    12,841    2.694 ns       0.489 ns
core_clk  fast    12,841    1.111 ns       0.206 ns
axil_clk  slow    170       2.495 ns       0.332 ns
axil_clk  fast    170       1.042 ns       0.133 ns
========  ======  ========  =============  =========

The targets are 2.7 ns of insertion and 0.6 ns of skew at the slow corner.
The insertion of ``core_clk`` meets its target by 6 ps only, against 0.22
ns on the first signed-off layout (2.48 ns). The sinks include the SRAM
clock pins and the clock-gate pins. Each SRAM's ``A_CLK`` arrives at 2.35
to 2.45 ns at the slow corner, and the clock-tree stage put it 0.19 ns
ahead of its 32 read capture flops, which take ``A_DOUT`` directly, with
no cell in front of them.

The tree of ``scan_en`` in the shift mode, from the flow's final report:
1,862 buffers in 6 levels to 13,005 scan-enable pins, with an insertion of
1.25 to 1.82 ns at the slow corner and a setup slack of 26.97 ns and a
hold slack of 1.06 ns there.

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

The sign-off run ``lead_full4`` measured 182.3 mW at the slow corner on the
workload run (46.0 mW of it in the clock tree and 91.8 mW in the
sequential cells), and a static IR drop of 0.10 % (1.13 mV) of the block
itself, fed on its own TopMetal2 pins, against the limit of 3 %.
