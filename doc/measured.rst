Measured loop latency and clock trees
=====================================

These figures come from the layout built from commit f2a4b26 (``make
finish views``), whose RTL, constraints and flow scripts are unchanged up to
the commit that adds this report. They are the project's own measurements
of the targets that the sign-off command does not judge directly.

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
it does. At the slow corner the weight update paths from the four sign
copies to the taps have 0.38 to 0.68 ns of slack after routing (flow
report of the final stage).

Clock trees
-----------

``make clock_report`` reads the final DEF with the corner SPEFs of the
views and the constraints of each mode, with 5 % early and late derates.
Insertion is the latest arrival at any sink, and skew the latest late
arrival less the earliest early arrival over the registers, so it includes
the derate on the branches that two registers don't share.

========  ======  ========  =====  =============  =========
Clock     Corner  Sinks     Mode   Insertion      Skew
========  ======  ========  =====  =============  =========
core_clk  slow    14,332    both   2.477 ns       0.506 ns
core_clk  fast    14,332    both   1.017 ns       0.206 ns
axil_clk  slow    170       both   2.279 ns       0.276 ns
axil_clk  fast    170       both   0.963 ns       0.120 ns
========  ======  ========  =====  =============  =========

The targets are 2.7 ns of insertion and 0.6 ns of skew, so the slow corner
leaves 0.22 ns and 0.09 ns. The sinks include the SRAM clock pins and the
clock-gate pins. Each SRAM's ``A_CLK`` arrives at 2.13 to 2.27 ns at the
slow corner, and its 32 read capture flops take ``A_DOUT`` directly, with
no cell in front of them.

The sign-off run ``lead_full2`` of the same layout gives 2.26 ns for the
mean register arrival of ``core_clk`` at the slow corner (``clock_latency_ns``),
0.31 ns for ``clock_skew_ns`` and 99 ps of clock-pin slew at the typical
corner, against its bar of 150 ps. The SDC sets no clock-path transition
limit, so the project's report reads no clock slews.
