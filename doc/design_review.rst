Design review
=============

The plan was reviewed twice against the requirements before design work,
by reading and by working concrete cases through it. Each row gives the
failing case, its severity, the fix now in the specification, and the test
or run that covers it. No target was eased for any of them. The status
column says what has run so far.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - SRAM read at the slow corner: 5.19 ns clock-to-output, 5 % derate,
       0.19 ns uncertainty and 0.32 ns scan-flop setup leave 0.29 ns of
       6.25 ns for wire and skew. One leaf net can't serve ``A_CLK`` and 32
       capture flops, since a clock net drives 8 pins at most.
     - Ungated capture flops at ``A_DOUT`` with no logic in front. Each SRAM
       gets its own subtree with ``A_CLK`` about 0.2 ns early.
     - Placed and routed setup of every SRAM read path at the slow corner,
       reported separately by the flow; the clock report gives
       ``A_CLK``-to-capture skew per SRAM.
   * - DR-2
     - serious (if used)
     - A two-cycle read of one bank halves read bandwidth to exactly what
       four channels produce, so one bank-switch cycle overflows channel 3
       at L = 256 on every chirp.
     - One read per cycle, with no bubble between channels. The fallback,
       if needed, alternates between two channels' banks.
     - Testbench run ``convergence``, which holds ``m_axis_tready`` at the
       specified tolerance for 32,000 edges, expecting zero drops (the
       first pass had a run ``backpressure`` of its own).
   * - DR-3
     - serious
     - Clock insertion: the plan's 2.5 ns becomes 2.625 ns with the 5 %
       derate, leaves of about 1,100 flops need four stages and a gate, and
       top-row taps land on SRAMs. Together 2.70 to 2.84 ns.
     - Nominal budget 2.57 ns: a trunk of three ``buf_16`` stages, an H-tree
       with taps from the sink map and legs through the SRAM gaps, leaves
       of fanout 8 at most, cloned gates.
     - The project's clock report at both corners and modes, every sink
       including SRAM clock pins.
   * - DR-4
     - serious
     - ``axil_rst_n`` asserted alone clears configuration flops in the
       middle of a core cycle, and core flops capture a torn value.
       ``core_rst_n`` alone tears an AXI4-Lite read word.
     - Each reset is synchronized for assertion and release. Registers that
       the other domain samples are reset synchronously (see DR-16).
       Minimum lengths of 4 cycles of the reset's own clock.
     - Runs ``reset_core``, ``reset_axil`` and ``reset_min``; sign-off
       crossings with the reset scheme; recovery and removal slack.
   * - DR-5
     - moderate
     - With per-channel overflow, a long backpressure drops chirp n + 2 on
       some channels only, so the receivers deliver different chirps.
     - One drop decision for all channels, and a sequence number in every
       word.
     - Run ``long_backpressure``: equal sequence numbers on every channel,
       ``DROPS`` equal to the missing count.
   * - DR-6
     - moderate
     - A chirp length compared live wraps the address when written lower
       mid-chirp, and illegal 9-bit values stop the stream.
     - L - 1 in 8 bits, latched at each chirp start, in effect from the
       next chirp.
     - Run ``chirp_length``: a mid-chirp write, L = 1, L = 5 and L = 256.
   * - DR-7
     - moderate
     - ``cycles_per_sample`` as input cycles over delivered samples is above
       8 in every finite run (9.14 at L = 256).
     - Measured in steady state between last beats of chirps k and k + N of
       one channel, over N x L, with no drops.
     - Run ``workload`` prints the figure; the sign-off goal
       ``bench_cycles_per_sample`` is at most 8.
   * - DR-8
     - moderate
     - The plan's unit table sums to about 120,000 cells at four channels,
       73 % utilization in the 3.64 mm2 outline.
     - The outline comes from the first synthesis at 63 %, and the channel
       count follows the rule of the plan.
     - Trial synthesis cell counts per unit; the floorplan script derives
       the outline.
   * - DR-9
     - moderate
     - The drop limit applies at the slow corner: 32 mV, and about 150 mW
       needs about 0.23 ohm from pin to cell.
     - Power and drop are judged at the slow corner, and the grid is sized
       for it.
     - Sign-off power and ir at the slow corner.
   * - DR-10
     - moderate
     - The four LMS sign-register copies are equal from reset, so synthesis
       merges them and the fan-out split is lost.
     - The copies are kept by name through synthesis.
     - The synthesized netlist is searched for ``sign_copy_0`` to ``3``;
       placed timing of the weight update is reported.
   * - DR-11
     - minor
     - 16 chains of about 1,100 flops break the 1,000-flop chain limit.
     - The chain count follows the synthesized flop count.
     - The floorplan and scan check; the scan shift simulation.
   * - DR-12
     - minor
     - A zero PN seed stops the LFSR and silences ``pn_out``.
     - A write of zero to a seed is ignored, and reset values are nonzero.
     - Run ``registers`` writes a zero seed.
   * - DR-13
     - minor
     - Core events counted in the ``axil_clk`` domain are counted all or
       none depending on the release edge of ``core_rst_n``.
     - Core events are counted in the ``core_clk`` domain.
     - Runs ``reset_core`` and ``reset_min`` release the core on either
       parity and check the counters.
   * - DR-14
     - minor
     - The two clock trees share no buffer, so the full derate applies and
       a latency match at one corner drifts at the other.
     - Fields crossing between the clocks are registered on the receiving
       side; hold repair on those paths is expected.
     - Sign-off hold at the fast corner.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-15
     - serious
     - Element counts centred on 1 follow the signal under data-weighted
       averaging, and so does the residual sign. With a perfect DAC all 15
       estimates rise together until the signal gain has fallen by 40 %.
     - Counts are centred on the mean of the modulator's 15 counts, so the
       15 updates of a cycle add to zero.
     - Model self-test with a perfect DAC and a large sine; every
       testbench run compares the RTL with the model.
   * - DR-16
     - serious
     - An asynchronous clear of a configuration register ripples through the
       reset tree for most of a cycle, and the core samples a mixture of old
       and new bits. STA does not time clear-to-Q into the other domain.
     - Registers that the other domain samples are reset synchronously
       through D, with their clock gate enabled during reset.
     - Run ``reset_axil``; sign-off setup and hold on the crossing paths.
   * - DR-17
     - serious
     - With PN disabled the PN history is constant, so the canceller
       follows slow radar signals and destroys its estimates.
     - The enable travels with the PN history. A sample whose window holds
       a disabled bit gets no cancellation and no tap update.
     - Run ``pn_toggle``; model self-test of the disabled case.
   * - DR-18
     - moderate
     - An odd chirp length leaves the upper word of the last beat undefined.
     - Zero padding, a valid bit in every word and ``m_axis_tkeep`` of
       ``8'h0F`` on that beat.
     - Run ``chirp_length`` with L = 5 and L = 1.
   * - DR-19
     - moderate
     - A per-sample sign loop can't see an offset below half a code step,
       since A - B takes only even values.
     - Errors are summed over 256-cycle windows, and each estimate steps by
       the sign of the sum.
     - Run ``combiner``; model self-test with an offset of 0.2 of a level.

Review of the first full pass
-----------------------------

The layout that first passed sign-off (run ``lead_full2``) was reviewed
against the requirements and the specification. These rows are its
findings.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-20
     - moderate
     - ``scan_en`` was held by case analysis in both modes, so its tree of
       2,595 cells in 29 levels and the step from shift to capture at
       25 MHz were never timed. Timed with shift constraints, that layout
       missed hold at one scan-enable pin by 0.04 ns at the fast corner,
       and its farthest pin was 9.6 ns behind the port at the slow corner.
     - ``scan_en`` is free in the shift mode with 10 ns against both
       clocks (minimum 0). Placement builds a tree of fanout 8 from the
       scan-enable pins up (2,074 cells, 6 levels), kept as built.
     - Run record 07 (``scanen_timing``): sign-off timing in shift mode
       with all 14,496 scan-enable pins as endpoints. The stage reports
       give the tree's insertion and slack at both corners.
   * - DR-21
     - moderate
     - The hand-off SDC was a copy of the constraint files, which read a
       helper of the sign-off command for the port latencies, so a chip
       integrator could not read them alone.
     - Each mode's view SDC is written back out from the routed database
       and the mode's constraints, with every figure resolved and nothing
       sourced.
     - ``make check_view_sdc``: the view reads back the same constraints
       and gives the same slacks; ``make check_view_sdc_bad`` shows it
       failing on a view without a case analysis and on the original file.
   * - DR-22
     - minor
     - The CI install check, the make target of the final equivalence
       proof, and the four-state check script named the project's tools
       outside ``tools/``.
     - Targets and files got neutral names (``equivalence_synth``,
       ``equivalence_final``). CI reads the tool list from
       ``tools/commands.txt``.
     - A search of the repository finds no tool name outside ``tools/``;
       the install check fails on five bad lists.
   * - DR-23
     - moderate
     - A four-state run of ``reset_min`` from a random start printed
       ``BENCH PASS`` while the simulator exited with 1 after 96 failed
       assertions. The random start left the core reset synchronizer at
       1 then 0, so the LMS tap checks armed and judged at the first edge
       against uncleared taps.
     - The bench holds ``scan_mode`` high for the first four core edges,
       so both internal resets are low from time zero. A run passes only
       with exit 0, no failed assertion, no simulator error and
       ``BENCH PASS`` as its last line.
     - ``make bench_four_state`` (12 runs and ``reset_min`` from 16
       random starts). On the old bench it reports 2 of 20 failing.
   * - DR-24
     - moderate
     - ``reset_min`` accepted three outcomes when a core reset met a
       ``CHIRPS`` read in its first three cycles, and the interface
       description stated none.
     - The interface description gives the answer of a read for each
       cycle of the reset against the read, and the bench checks exactly
       that, at offsets -5 to 5.
     - Run ``reset_min``. A copy of the RTL with the core ready flag
       taken one cycle early fails it at offset 0.
   * - DR-25
     - minor
     - The specification's clock tree section still said that the top legs
       run through the gaps between the SRAMs, which the built tree does
       not do.
     - The section describes the tree as built, with its measured figures.
     - ``make clock_report`` on each layout; the measured report.
