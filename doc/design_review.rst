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

The layout that first passed sign-off (run ``full2``) was reviewed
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

Review of the element correlator's update
-----------------------------------------

The update that learns the element errors from the loop error was
reviewed before its RTL by a reviewer who had only the requirements and
the changed sections of the specification, working cases by hand and with
a small model of one modulator. Later runs of the project's own studies
added DR-37.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-26
     - serious
     - With a quiet input, DWA repeats its pointer every second sample
       while the code alternates between 7 and 8 elements, so the shaped
       quantization noise correlates with the previous sample's selects.
       At ``elem_shift`` 11 (LSB ``2^-19``) the estimate error grew to 24
       to 32 times the element errors in 300,000 cycles.
     - The operating condition of ``adapt_elem`` is a busy input: at least
       1 level rms of broadband noise, here with a tone of 9 levels. The
       specification and the integration notes say that a quiet input must
       not be used.
     - Element study, long and short forms, under that condition. No
       on-chip dither exists, so the condition rests on the system.
   * - DR-27
     - serious
     - The loop error was truncated by ``elem_shift`` before the product,
       which set an error floor of 0.55 to 0.78 of the element errors for
       any shift.
     - The estimate LSB became ``2^-25`` (24 bits, range 0.25 level), which
       moves the rounding six bits further down.
     - Element study; formula test of the model.
   * - DR-28
     - serious
     - Adapting the elements on a large tone alone, as the first spectrum
       run did, left 1.5 to 5.7 times the element error it removed.
     - Each loop is calibrated alone under its own condition, the element
       loop first. The spectrum run follows that order.
     - Calibration section; spectrum run of ``model/plot_spectrum.py``.
   * - DR-29
     - serious
     - The Calibration section gave no condition, step or cycle count for
       the element loop.
     - The element row and the element subsection were added.
     - Calibration section.
   * - DR-30
     - moderate
     - The text had ``held`` one edge late, which pairs samples 0 and 1
       with the selects three samples back and halves the loop gain.
     - The text gives the register as the model has it: ``held`` after
       edge t holds samples 2 and 3 of the decode register after edge t-1.
     - Formula test (fails on a one-stage shift of the instrument line);
       every bench run compares the RTL with the model.
   * - DR-31
     - moderate
     - At LSB ``2^-19``, ``elem_shift`` 0 was unstable and saturation broke
       the zero sum of the estimates.
     - The finer LSB moves every legal shift into the stable range.
     - Run ``convergence`` at ``elem_shift`` 0; run ``select_patterns``
       drives every estimate to both limits.
   * - DR-32
     - minor
     - The widths of the loop error and the sum before the shift were not
       given; a 16-bit sum wraps at ``elem_shift`` 1.
     - The specification gives the widths of ``app``, ``err``, ``e`` and
       the step values (12, 15, 15 and 20 bits).
     - Formula test; bench.
   * - DR-33
     - minor
     - ``code`` and ``rnd`` were used in the section without definition.
     - Both are defined in the Conventions and Select capture sections,
       which the update now cites.
     - None needed beyond the bench.
   * - DR-34
     - minor
     - The text said the estimates settle at the element errors, but they
       settle at their negative.
     - The specification gives the target ``-2^26 (d - mean(d))``.
     - Run ``convergence``, which checks the read estimates against those
       targets.
   * - DR-35
     - minor
     - A dithered truncation departs from round half up after each stage.
     - The dither went; the update rounds half up.
     - Formula test.
   * - DR-36
     - minor
     - The null-test bounds were loose (the element bound was 21 times the
       element errors) and one was misquoted.
     - The element bound is a quarter of the 1 % element errors' rms; the
       wording was corrected.
     - Null study.
   * - DR-37
     - serious
     - Found by the null study after DR-35: the code part of the loop error
       is a multiple of 512, so rounding by ``elem_shift`` acts only on the
       part that the estimates' own corrections add, and drops it while it
       is under ``2^(elem_shift-1)`` LSB. With a perfect DAC the estimates
       then drift with no restoring force (1.07 to 1.28 times the bound).
     - Open at the released level. A 32-bit accumulator per element with
       an exact update meets the acceptance in the model, but its RTL
       synthesized to 135,691 cells (12,700 more) and needs 67.9 % of the
       frozen core against the floorplan's 66 % limit, so the frozen design
       keeps the rounding update. Release 2.1 closes it in the derivative
       with the remainder form (see RX-1 to RX-6).
     - Null study, listed as a miss in the specification and the README;
       on the remainder form it passes (largest element set 98,477 LSB).

Review of the four-channel derivative
-------------------------------------

The plan of the derivative (specification, Four-channel derivative) was
reviewed once by reading, against the requirements and the released
three-channel design, before any work on it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DX-1
     - serious
     - About 16,400 flops at four channels need 17 ``core_clk`` chains and
       one ``axil_clk`` chain at 1,000 flops a chain, 18 in all. The released
       top has 16 scan ports, so stitching stops with an error and nothing
       past placement builds.
     - The wrapper sets 18 chains from the first synthesis (16,234 flops):
       four in each partition behind its own scan ports, one for the top
       level's 928 ``core_clk`` flops and one for its 174 ``axil_clk``
       flops. The interface lists the chain count of each level.
     - Scan shift through every chain of the top level's final netlist with
       the partitions' netlists (``make scan_shift_x4``).
   * - DX-2
     - serious
     - About 161,000 synthesized cells flat, more once laid out, is past
       the size that sign-off handles on this machine (about 150,000 cells
       at 130 nm). A flat plan finds this only after its floorplan, clock
       tree and CI are built.
     - Two levels from the start: ``cal_channel`` hardened once and placed
       four times, the top level with the SRAMs, readout, registers and the
       clock trees. IR split 1.5 % and 1.5 %. Flat timing, insertion and
       skew by the project's own script.
     - Whole sign-off runs of ``cal_channel`` and then
       ``gaibandha_cal_x4``, each with its time and peak memory recorded,
       and ``make flat_timing`` in both modes at both corners.
   * - DX-3
     - moderate
     - The flow finds channel cells by a name pattern anchored at
       ``g_channel[``. Under the wrapper every name gains the prefix
       ``u_core.``, no cell matches, no placement region is made, and no
       step says so.
     - Patterns accept the wrapper's prefix, and every stage that finds
       objects by query stops when a query that must match finds nothing or
       a count differs from the plan's.
     - A run of such a stage of each level on a netlist whose names don't
       match, seen to fail (``make check_queries_bad`` at each level).
   * - DX-4
     - moderate
     - CI of the released level took 27 minutes against its 30-minute aim.
       Adding a flat derivative with its bench, coverage, mutants, flow and
       proofs would take about 62 minutes (an estimate).
     - The partition is laid out once, so CI builds about 40,000 cells and
       a small top level for the derivative beside the released level, with
       the levels' steps side by side on the cores.
     - The CI time of each submission, recorded in the run record.


Review of release 2.1
---------------------

The plan of release 2.1 (the element update without the dead zone in the
derivative's partition, re-hardened in its frozen outline) was reviewed
once by reading, against the requirements and release 2.0, before any work
on it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RX-1
     - serious
     - The 32-bit accumulator form costs about 59,000 um2 of scan-counted
       area per channel. The partition's core holds about 611,000 of its
       891,342 um2 (68.5 %), so it would need about 75 %, and the
       floorplan stops above 70 % before any placement.
     - The cheapest form, error feedback of the rounding remainder per
       modulator, is modelled first, and every form is held to at most about
       13,000 um2 of added scan-counted area. The utilization limit and
       placement density stay. With no form that fits, the release stops
       with its figures.
     - Trial synthesis of ``cal_channel`` against the budget before layout
       (40,197 cells, 537,710 um2 before scan, +1,958 um2), and the
       floorplan's own limit.
   * - RX-2
     - serious
     - The partition's 3,783 flops fill four chains of at most 1,000 but
       217. Kept bits (240 at 8 bits an estimate) would need a fifth chain,
       whose scan ports break the frozen pins.
     - At most 217 added flops, beside the area budget. The chain limit and
       the scan ports stay.
     - Trial synthesis (3,817 flops, +34), the scan stage's own stop, and
       the scan shift simulation through every chain.
   * - RX-3
     - serious
     - ``elem_shift`` enters the partition 2.5 ns after the clock. Read
       inside the update at edge t+6 it would pass a shifter, a 4:1
       selection, a wide add and saturation in one cycle.
     - ``elem_shift`` is loaded into a register of the update (``sh``), and
       the remainder loop starts from registers and closes within the U2
       stage. The specification gives the edge at which the shift takes
       effect.
     - Placed slack of the partition at the slow corner with its port
       budgets, and the bench case ``element_settings``, which changes
       ``elem_shift`` while adapting.
   * - RX-4
     - serious
     - Both tops share the one instantiation ``g_channel[c].u_channel``. A
       form parameter there overrides a parameter on the hardened instance
       at the four-channel top, and a generate branch renames every cell
       of the released netlist.
     - Each level picks its form by the define ``ELEMENT_REMAINDER`` in its
       design description, synthesis and bench. The three-channel
       synthesized netlist is shown byte-equal to release 1.1's.
     - ``make released_netlist`` and ``released_def`` (sha256 of release
       1.1's netlist and final DEF), and the partition's design and rtl
       checks.
   * - RX-5
     - serious
     - The flat skew of release 2.0 is 0.529 ns against 0.6 ns and follows
       the partition's latest flop. A re-hardened partition can keep its
       view latency and still move its latest flop 80 ps later.
     - The partition's tree is closed to a window of 30 ps on its earliest
       and latest flop arrivals against release 2.0's. Flat timing runs
       before the top is laid out again.
     - ``make clock_window``, ``make flat_timing`` with the new partition
       and release 2.0's top, then with the refitted top, and insertion and
       skew in the release run.
   * - RX-6
     - moderate
     - The plan's acceptance left out the null run, which is what covers the
       dead-zone miss.
     - The null run is part of the acceptance and is run again on the built
       form.
     - The null study's long run on the remainder form.

Review of release 2.1.1
-----------------------

The plan of release 2.1.1 (timing models that agree with flat timing, on
the unchanged layout of release 2.1) was reviewed once by reading, against
the requirements and the state of release 2.1, before any work on it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - VX-1
     - serious
     - If the hold arcs of ``s_axil_wstrb[1]`` and ``[3]`` are a timer
       difference that no setting removes, every own check can pass only by
       exempting the arc inside the check.
     - Such an arc stays a failing check, listed with its figure, cause and
       the timer that is right. No arc is exempted, and the release goes on.
     - The arc study found a setting (the writer's joint-input timing), so no
       arc stays over 10 ps at the derivative's levels. The released level's
       arcs stay listed.
   * - VX-2
     - serious
     - New index points move every arc of the partition's model, the clock
       path among them. The refit stage then repairs a fast-corner hold path
       and the top's DEF is no longer release 2.0's, or the top's figures
       change unrecorded.
     - The new models are compared with ``release2_1``'s arc by arc at every
       corner, clock-path arcs first. The refit's log shows no repair, and
       the top's figures are recorded before and after. A repair stops the
       release.
     - ``compare_liberty.py diff`` (clock-path arcs within 0.4 ps), the
       refit's summary (no repair), ``make top_kept`` and
       ``release_layout``, and the release run's figures.
   * - VX-3
     - serious
     - The check reads every arc at 0.1 ns and 20 fF. An index point at
       0.1 ns would hide interpolation error from it, while the top reads the
       model at other transitions at each corner.
     - Index points follow the range of pin transitions that the top level
       gives at each corner. The model's error is recorded at each pin's own
       transition and at midpoints between index points, and the fast
       corner's hold arcs are read. Tolerance, corners and faulty runs stay.
     - ``make model_error`` (worst 8.3 ps), ``check_liberty_bad`` and the arc
       differences at the fast corner.
   * - VX-4
     - serious
     - With one timer on both sides the check passes whichever timer is
       right. The same cell arc can offset the partition's and the released
       level's models unseen, and a new writer can drop the minimum period
       and pulse width arcs.
     - The right timer is decided from the cell's Liberty arc, ``when``
       condition and table entry. The check's flat side is another timer
       than the writer, the second timer is run once as the flat side of the
       partition and the released level, and the arc inventory stays.
     - ``make model_study``, the partition's check in sta, ``make
       check_liberty DESIGN=gaibandha_cal LIBERTY_SESSION=sta_session`` and
       ``check_model_arcs``.
   * - VX-5
     - moderate
     - The GDS writer stamps the time, so two writes of one layout differ in
       bytes, and no final DEF digest of ``release2_1`` was recorded.
     - The final DEF digests come from a rebuild of 75f52ce, and the GDS is
       compared in content.
     - ``make release_layout`` and its faulty run.

Review of release 1.2
---------------------

The plan of release 1.2 (the remainder form in the released macro, as a
functional ECO on release 1.1's routed database) was reviewed once by
reading, against the requirements, the released level's sign-off
configuration, scan and ECO scripts and the run records of release 1.1,
before any work on it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - EX-1
     - serious
     - The ``scan_en`` tree is full: every leaf drives eight scan-enable
       pins, the fanout limit, and the tree is do-not-touch. A ninth pin
       fails the limit, and a repair that reworks the tree once gave 5.9 ns
       of insertion.
     - The ECO extends the tree with new do-not-touch leaf buffers (at least
       13) under parents with free inputs, counts them in the added cells,
       and times ``scan_en`` in shift at both corners. Reset pins are
       checked the same way.
     - Measure stage (every leaf and parent of ``u2_error``'s scan enable at
       8, 6 spare parent inputs in the whole tree); change stage (15 leaves
       and 3 parents, on the nearest tree nets with an input to spare);
       ``scan_en`` timing in the change stage's report and sign-off's
       slack and electrical checks.
   * - EX-2
     - moderate
     - Free area is no measure for 38-site scan flops: a window can hold the
       area and no run of 38 free sites, and flops then land far from their
       cone or move start cells.
     - Runs of contiguous free sites per row are measured against each new
       cell's width, flops first, before the first ECO run, and the window
       is decided from them.
     - Measure stage (runs of 38 sites or more near each cone); the change
       stage's window and ``start_cells_moved``; sign-off's frozen figure
       ``cells_moved`` with its goal of 0.
   * - EX-3
     - moderate
     - An own clock-tree check would copy the sign-off command's frozen
       check, and would fail by construction if the clock report proved a
       new leaf necessary.
     - ``[frozen]`` keeps pins, pin order, outline and clock tree, with
       ``except`` naming the new sinks and leaves with the reason, and
       freezes TopVia1 to TopMetal2. Only the Metal5 straps, which share
       their layer with signals, are compared by a short own check.
     - Sign-off's frozen check; ``make eco_straps`` and its faulty run.
   * - EX-4
     - moderate
     - With the ECO stage only in ``make signoff``, no landing would prove
       the ECO'd routed netlist equal to the patched RTL.
     - CI runs the patched synthesis, the ECO configuration's bench and the
       change stage on the closure database that it builds, with the
       equivalence tool on its routed netlist, on every landing.
     - ``scripts/ci.sh`` (steps ``synth_eco``, ``bench_eco``,
       ``change_eco``, ``equivalence_eco``, ``scan_shift_eco``).
   * - EX-5
     - moderate
     - ``elem_shift`` drives about 190 loads over three channels through a
       buffer tree whose top serves every channel, so a per-channel trace
       walks into the other channels, and removing the tree leaves the new
       ``u1_shift`` registers on unbuffered nets.
     - The cone is bounded by register outputs and traced for all channels
       at once, the shift tree is counted once for the level, and the plan
       states which of its buffers stay for the 12 ``u1_shift`` registers.
     - Measure stage (223 repeaters in the cone, 10 at its boundary that
       carry scan links, 12 taps keeping 38 repeaters, 185 removed) and the
       goal on ``cells_removed``.
