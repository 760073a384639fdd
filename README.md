# Gaibandha-CAL

Gaibandha-CAL is the calibration and decimation engine of the sigma-delta
ADCs of a radar transceiver, built as a hard macro on IHP SG13G2 at
160 MHz. Each receive channel takes the element-select bits of a
time-interleaved pair of modulators (four samples a cycle), removes the DAC
element errors, cancels the leakage of an injected PN test signal with a
16-tap sign-error LMS filter, matches the pair in gain and offset and
decimates by 32 to 18-bit samples at 20 MS/s. A ping-pong chirp buffer of
two 256x32 SRAMs per channel feeds a 64-bit AXI4-Stream port, and a 32-bit
AXI4-Lite port configures the block and reads back every estimate. The
first synthesis set the channel count to three; the frozen RTL synthesizes
to 122,977 cells with six SRAMs.

![Routed layout](doc/layout.png)

The routed macro: 2118 x 1701 um (frozen outline), SRAMs in two rows at
the top, channels 0 to 2 in columns from the left, clocks entering at the
bottom-left corner.

![core_clk tree](doc/clock_tree.png)

The core_clk tree as built: a trunk of two stages from the corner, four
H-tree levels to 16 taps, the balancing buffers in front of the taps and
the SRAM subtrees (`make clock_picture`). Both pictures are of the release
1.1 build (run `release1_1`).

## Targets and results

**Released (release 1.1).** `make signoff SIGNOFF_FLAGS=--release` in a
fresh clone of commit 82043d3, with an empty build folder, rebuilt every
stage and made the whole sign-off run with the release bars, run
`release1_1`, which ended `SIGNOFF PASS gaibandha_cal: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with the locked limits'
goal on the die area judged and `signoff/pending` empty. Every own check
that `make signoff` runs after it passed, and so did `make check_views
check_views_bad` on the same build. The release run leaves the kit's extra
DRC rules out at this size, so the sign-off command's DRC was run once more
without `--release` on that build (run `release1_1_drc`, passed with no rule left out but density). See the
run record "Release 1.1: the flow's parasitics equal to sign-off's, and a
core clock tree with margin". Release 1.0 (commit 135e233, run
`release1`) stays listed in [doc/release.rst](doc/release.rst) with how to
rebuild it.

The figures below come from that run and build, on the layout built from
commit 82043d3 (RTL frozen at 66c947e). Release 1.1 changed the layout
only: the flow now estimates and extracts as sign-off does, and the
core_clk tree gives the SRAM capture leaves their delay before the tree
builder runs and has a trunk of two stages. RTL, constraints and flow
scripts are unchanged from 82043d3 to the commit of this README. The clock
figures are read on the sign-off command's own parasitics, which the
hand-off SPEFs carry.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner with 5 % OCV | 160 MHz | setup slack +0.229 ns, hold +0.095 ns | sign-off, both modes, three corners |
| AXI4-Lite clock | 80 MHz, divided, aligned | timed with core_clk, slack included above | sign-off |
| Throughput | 1 sample / 8 cycles / channel | 8.0 cycles per sample | bench, sign-off |
| LMS loop latency | at most 7 cycles, 1-cycle update | 5 cycles, 1-cycle update | `make lms_loop` |
| Clock insertion, slow | at most 2.7 ns (release aim 2.55 ns) | 2.297 ns (core_clk), 2.211 ns (axil_clk) | `make clock_report` |
| Clock skew, slow, with OCV | at most 0.6 ns (release aim 0.45 ns) | 0.416 ns (core_clk), 0.293 ns (axil_clk) | `make clock_report` |
| Static IR drop per rail | at most 3 % | 0.10 % (1.10 mV) of the block, fed on its TopMetal2 pins | sign-off |
| Power, slow corner, workload | (estimate; release aim at most 184 mW) | 183.3 mW | sign-off |
| Size | about 105,000 cells, 8 SRAMs | 122,977 cells at 3 channels, 6 SRAMs | synthesis |
| Outline | 1.25:1, 63 % starting utilization | die 2118.24 x 1701.00 um (goal of the limits met), core 2098.08 x 1678.32 um, 62.9 % at the freeze | floorplan, sign-off |
| Routing layers | signals Metal1-Metal5 | Metal1-Metal5, 0 router violations, DRC and LVS clean | sign-off |
| Coverage, mutants | 90 %, 26/30 and 14/20 | 99.7 % lines, 99.5 % branches, 28/30 and 20/20 | sign-off |
| Scan | full scan, chains of at most 1,000 | 16 chains, 12,311 flops, all shift; scan_en timed | `make scan_shift`, sign-off |
| Equivalence | netlist equal to RTL | proved, RTL to synthesis to routed netlist | `make equivalence_final` |
| Calibration | each loop converges | LMS and combiner met; elements met on seeds 1 to 3, missed with a perfect DAC | studies, specification |
| Hand-off views | Liberty agrees with flat timing | 776 figures a corner within 10 ps (worst 3.7 ps) | `make check_views` |

## What is closed and what is open

Closed: the specification and interface, the reference model with its
convergence studies, the frozen RTL at three channels with its testbench
(12 runs, the element estimates read back in run `convergence`),
constraints of both modes with `scan_en` timed in the shift mode, the
frozen outline as a goal of the locked limits, the designed clock trees
with margin (core_clk insertion 2.297 ns, skew 0.416 ns), the flow's
parasitics equal to sign-off's, routing with 0 violations, the closure
stage, DRC and LVS, the release run from a fresh clone, the
self-contained hand-off views with their own checks, and CI.

Open or not checked, listed plainly:

- The channel count is 3, not the planned 4: four channels synthesized to
  148,700 cells, so three came nearest 105,000 cells (six SRAMs, not
  eight).
- The element correlator's update rounds its loop error, which leaves a
  dead zone for the estimates' own feedback. With a perfect DAC the
  estimates wander to 1.33 times the bound that the specification states.
  A 32-bit accumulator form meets the bound in the model but synthesized to
  135,691 cells, 67.9 % of the frozen core, so it is not built.
- The element loop needs a busy input (a tone with at least 1 level rms of
  noise); the block has no dither of its own.
- The flow's timer reads the paths between the AXI4-Lite ports, whose
  budgets count from a reference register's clock pin, 0.10 to 0.23 ns
  below the sign-off command's on identical parasitics: it takes the
  reference pin's early, derated arrival on the capture side. It errs on
  the safe side and was left; every other path group agrees within 1.2 ps.
- Power on the workload is 183.3 mW, 0.7 mW under the release aim of
  184 mW and 3.2 mW over release 1.0; it is the release's thinnest margin.
- Mutants 10 and 13 survive; no legal input at the ports can show them, and
  the upper clip of the corrected sample is not covered (see
  the testbench notes, Known weaknesses).
- The sign-off command's `rtl` check compared 2,482 of its 37,977 points
  (registers of the CIC integrators) by 20,000 random cycles, not by proof;
  the project's own equivalence check proves the synthesized and the final
  netlist equal to the RTL with the scan inputs held at 0.
- Metal density was not checked by the DRC run, and the IR drop is the
  block's own share with ideal feeds on its TopMetal2 pins.
- The kit's extraction rules are nominal only, so the corner SPEFs (the
  sign-off command's) scale capacitance by 1.12 and 0.88, and the Liberty
  views rest on them.

## Building and testing

The project needs the installed sign-off command `signoff`, the IHP
SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platforms in `$FLOW_HOME`,
OpenROAD, Yosys, Verilator and KLayout. The synthesis, layout, simulation
and equivalence tools, their versions and the steps each one runs are
listed in [tools/README.rst](tools/README.rst).

The test command is `bash .ci/run`. It checks the installs and runs
`scripts/ci.sh`: the reference model's self-checks, the bench with
coverage and mutants (`signoff run ... --only lock,design,bench,coverage,mutants`),
the short convergence studies and their flipped-sign runs, every bench run
in the four-state simulator, the LMS loop bench, the flow at full size
through the closure stage with its checks against `signoff/pending`, the
floorplan and scan rules, the early sign-off on the placed design, the
equivalence proof of the routed netlist and the scan shift simulation.

| Target | Work |
|---|---|
| `make model` | regenerates the test cases from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `closure`, `finish` | the flow by stage, each from the database of the one before |
| `make views` | GDS, LEF, Liberty (slow, fast), netlist, SPEF (slow, fast), SDC per mode |
| `make signoff` | rebuilds every stage from a clean build, runs the sign-off command and the project's own checks; `SIGNOFF_FLAGS=--release` makes it the release run |
| `make checks` | TopMetal2 spacing, four-state reset simulation, reset crossings, clock report |
| `make equivalence_final scan_shift lms_loop` | equivalence, scan shift through every chain, LMS loop latency |
| `make check_views` | view SDC against the constraints, Liberty against flat timing, LEF pins against the floorplan |
| `make study_short`, `make study` | short and long convergence studies of the calibration loops |

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes, measured figures |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model, modulator source and case generator |
| `tb/`, `tests/` | top-level bench, LMS loop bench, generated cases, own check harnesses |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | floorplan, power grid, placement, clock tree, routing, ECO, closure and views scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | own checks and the CI script |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
