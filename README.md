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
first synthesis set the channel count to three (113,600 cells, six SRAMs).

![Routed layout](doc/layout.png)

The routed macro: 2123 x 1705 um, SRAMs in two rows at the top, channels
0 to 2 in columns from the left, clocks entering at the bottom-left corner.

## Targets and results

**Signed off.** The whole sign-off run `lead_full2` ends in `SIGNOFF PASS
gaibandha_cal: 29 passed`, and the project's own checks pass on the same
layout. No row stands in `signoff/pending`.

Figures from the sign-off run `lead_full2` (`signoff run
signoff/gaibandha_cal.toml`) and the project's own checks, on the layout
built from commit f2a4b26. RTL, constraints and flow scripts are unchanged
from there to the commit of this README.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner with 5 % OCV | 160 MHz | setup slack +0.122 ns, hold +0.074 ns (fast) | sign-off, both modes, three corners |
| AXI4-Lite clock | 80 MHz, divided, aligned | timed with core_clk, slack included above | sign-off |
| Throughput | 1 sample / 8 cycles / channel | 8.0 cycles per sample | bench run `workload` |
| LMS loop latency | at most 7 cycles, 1-cycle update | 5 cycles, 1-cycle update | `make lms_loop` |
| Clock insertion, slow | at most 2.7 ns | 2.48 ns (core_clk), 2.28 ns (axil_clk) | `make clock_report` |
| Clock skew, slow, with OCV | at most 0.6 ns | 0.51 ns (core_clk), 0.28 ns (axil_clk) | `make clock_report` |
| Static IR drop per rail | at most 3 % | 0.15 % (1.6 mV) of the block, fed on its TopMetal2 pins | sign-off |
| Power, slow corner, workload | (estimate) | 205 mW | sign-off |
| Size | about 105,000 cells, 8 SRAMs | 113,600 cells at 3 channels, 6 SRAMs | synthesis |
| Outline | 1.25:1, 63 % starting utilization | core 2102.9 x 1682.1 um, 62.8 % with scan flops | floorplan |
| Routing layers | signals Metal1-Metal5 | Metal1-Metal5, 0 router violations, 0 DRC, LVS clean | sign-off |
| Coverage, mutants | 90 %, 26/30 and 14/20 | 100 % lines and branches, 28/30 and 20/20 | sign-off |
| Scan | full scan, chains of at most 1,000 | 16 chains, 13,802 flops, all shift | `make scan_shift` |
| Equivalence | netlist equal to RTL | proved, RTL to synthesis to routed netlist | `make equivalence_final` |

## What is closed and what is open

Closed: the specification and interface, the reference model and cases,
the full RTL at three channels, the testbench (12 runs), constraints of both
modes, synthesis, floorplan, designed clock trees, routing, ECO stage,
hand-off views, CI, and the whole sign-off.

Open or not checked, listed plainly:

- The channel count is 3, not the planned 4: four channels synthesized to
  148,700 cells, so three came nearest 105,000 cells (six SRAMs, not eight).
- A probe of the reference model showed that the element correlator, as
  specified, does not learn DAC element errors under data-weighted
  averaging, and that the LMS taps wander with a large input signal. The RTL
  matches the model bit for bit; the algorithm itself needs rework.
- The plan's H-tree legs through the SRAM gaps were not built: all 16 taps
  lie below the SRAM band, and leaves reach the bank channel.
- `scan_en` has a deep buffer tree (2,534 buffers) that is not timed, since
  both modes hold it by case analysis.
- Mutants 10 and 13 survive; no legal input at the ports can show them
  (see `tb/README.rst`).
- Metal density was not checked by the DRC run, and the IR drop is the
  block's own share with ideal feeds on its TopMetal2 pins.
- The kit's extraction rules are nominal only, so the corner SPEFs scale
  capacitance by 1.12 and 0.88.

## Building and testing

The project needs the installed sign-off command `signoff`, the IHP
SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platforms in `$FLOW_HOME`,
OpenROAD, Yosys, Verilator and KLayout. The synthesis, layout, simulation
and equivalence tools, their versions and the steps each one runs are
listed in [tools/README.rst](tools/README.rst).

The test command is `bash .ci/run`. It checks the installs and runs
`scripts/ci.sh`: the reference model's self-checks, the bench with
coverage and mutants (`signoff run ... --only lock,design,bench,coverage,mutants`),
the LMS loop bench, the flow at full size through detailed routing with
its checks against `signoff/pending`, the floorplan and scan rules, the
early sign-off on the placed design, the equivalence proof of the routed
netlist and the scan shift simulation. It takes about 15 minutes.

| Target | Work |
|---|---|
| `make model` | regenerates the test cases from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` | the flow by stage, each from the database of the one before |
| `make views` | GDS, LEF, Liberty (slow, fast), netlist, SPEF (slow, fast), SDC per mode |
| `make signoff` | rebuilds every stage from a clean build, runs the sign-off command and the project's own checks |
| `make checks` | TopMetal2 spacing, four-state reset simulation, reset crossings, clock report |
| `make equivalence_final scan_shift lms_loop` | equivalence, scan shift through every chain, LMS loop latency |

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes, measured figures |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model, modulator source and case generator |
| `tb/`, `tests/` | top-level bench, LMS loop bench, generated cases, own check harnesses |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | floorplan, power grid, placement, clock tree, routing, ECO and views scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | own checks and the CI script |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
