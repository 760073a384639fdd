# Gaibandha-CAL

Gaibandha-CAL is the calibration and decimation engine of the sigma-delta
ADCs of a radar transceiver, built as a hard macro on IHP SG13G2 at
160 MHz. Each receive channel takes the element-select bits of a
time-interleaved pair of modulators (four samples a cycle), removes the DAC
element errors, cancels the leakage of an injected PN test signal with a
16-tap sign-error LMS filter, matches the pair in gain and offset and
decimates by 32 to 18-bit samples at 20 MS/s. A ping-pong chirp buffer of
two 256x32 SRAMs per channel feeds a 64-bit AXI4-Stream port, and a 32-bit
AXI4-Lite port configures the block and reads back every estimate.

There are two macros, both released:

- `gaibandha_cal`, release 1.1: three channels and six SRAMs, one flat
  level of 122,977 synthesized cells, since the first synthesis set the
  channel count to the one nearest 105,000 cells. Release 1.2 gives it the
  derivative's element update without the dead zone, made as a functional
  ECO on release 1.1's routed database (`make ... DESIGN=gaibandha_cal_eco`,
  [eco/element_remainder](eco/element_remainder)): pins, outline, SRAMs,
  power grid and clock tree stay, and no cell outside the replaced stage
  moves. Release 1.3 adds to that layout three gates that reset `CONTROL`'s
  adapt bits to 0 ([eco/control_reset](eco/control_reset)), so that a
  reset of the register interface alone no longer restarts the loops.
- `gaibandha_cal_x4`, release 2.2: the four-channel derivative that serves
  all four receivers with eight SRAMs. It is built in two levels: the
  partition `cal_channel` (one channel, 40,197 cells) is laid out once and
  placed four times under a top level of 3,608 cells that holds the SRAMs,
  the readout, the registers and the clock trees. Release 2.1 gives its
  element correlator an update without the dead zone (the remainder form of
  the specification's Element correlator section), re-hardens the partition
  in its frozen outline and pins, and keeps release 2.0's top-level layout.
  Release 2.1.1 writes its timing models again, on release 2.1's layout, so
  that they agree with flat timing. Release 2.2 adds the same three gates
  of `CONTROL`'s reset value to the kept top level.

| `gaibandha_cal` | `gaibandha_cal_x4` |
|---|---|
| ![Released layout](doc/layout.png) | ![Derivative layout](doc/layout_x4.png) |
| 2118 x 1701 um, channels 0 to 2 in columns, SRAMs in two rows at the top (release run `release1_1`) | 2435 x 1954 um, the four `cal_channel` macros in columns, eight SRAMs in the band above them (release run `release2_1`) |

![Release 1.2: the cells of the ECO](doc/layout_eco.png)

Release 1.2 of `gaibandha_cal`: the 3,065 cells that the ECO added, by kind,
over release 1.1's row occupancy (`make eco_picture DESIGN=gaibandha_cal_eco`,
drawn from the build of release run attempt `release1_2a`, whose layout the
release run `release1_2` rebuilt with the same figures). Release 1.3's three
gates of `CONTROL`'s reset value are not in it.

The clock trees as built are drawn in [doc/clock_tree.png](doc/clock_tree.png)
(`make clock_picture`) and [doc/clock_tree_x4.png](doc/clock_tree_x4.png)
(`make clock_picture_x4 DESIGN=gaibandha_cal_x4`), the partition alone in
[doc/layout_cal_channel.png](doc/layout_cal_channel.png). The release notes
are in [doc/release.rst](doc/release.rst), and the figures below are those
of the release runs named with them.

## Targets and results

### Released macro gaibandha_cal

`make signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit 82043d3,
with an empty build folder, rebuilt every stage and made the release run
`release1_1`, which ended `SIGNOFF PASS gaibandha_cal: 30 passed; not
applicable: frozen, rebuilt, levels, faults`, with the locked die area goal
judged and `signoff/pending` empty, and every own check passed. The
release run leaves the kit's extra DRC rules out at this size, so the DRC
was run once more without `--release` (run `release1_1_drc`, passed). See
the run record "Release 1.1: the flow's parasitics equal to sign-off's, and
a core clock tree with margin"; release 1.0 stays listed in
[doc/release.rst](doc/release.rst).

The derivative added scan ports to `cal_channel`. At three channels they
are unread, synthesis gives a netlist byte-equal to the frozen one, and the
whole sign-off of the rebuilt layout passed again (runs `keep3` and
`final3`, run record "Four-channel derivative"). The layout scripts are now
shared between the levels, and with them the flow rebuilt every stage's
DEF of the released level byte for byte equal to those of `release1_1`
(run record "Release 2.0: the four-channel derivative released"). Release
2.1 keeps the rounding update at this level by leaving out the define
`ELEMENT_REMAINDER`, and its synthesized netlist and final DEF are again
byte-equal to those of `release1_1` (`make released_netlist released_def`,
run record "Release 2.1: element estimates without the dead zone"). So
release 1.1 keeps its SIGNOFF PASS, and CI runs its bench, coverage and
mutants, the netlist comparison and its flow through the closure stage on
every change.

| Target | Specification | Measured (release1_1) | Source |
|---|---|---|---|
| Core clock, slow corner with 5 % OCV | 160 MHz | setup slack +0.229 ns, hold +0.095 ns | sign-off, both modes, three corners |
| AXI4-Lite clock | 80 MHz, divided, aligned | timed with core_clk, slack included above | sign-off |
| Throughput | 1 sample / 8 cycles / channel | 8.0 cycles per sample | bench, sign-off |
| LMS loop latency | at most 7 cycles, 1-cycle update | 5 cycles, 1-cycle update | `make lms_loop` |
| Clock insertion, slow | at most 2.7 ns (aim 2.55 ns) | 2.297 ns (core_clk), 2.211 ns (axil_clk) | `make clock_report` |
| Clock skew, slow, with OCV | at most 0.6 ns (aim 0.45 ns) | 0.416 ns (core_clk), 0.293 ns (axil_clk) | `make clock_report` |
| Static IR drop per rail | at most 3 % | 0.10 % (1.10 mV) of the block, fed on its TopMetal2 pins | sign-off |
| Power, slow corner, workload | (estimate; aim at most 184 mW) | 183.3 mW | sign-off |
| Size | about 105,000 cells, 8 SRAMs | 122,977 cells at 3 channels, 6 SRAMs | synthesis |
| Outline | 1.25:1, 63 % starting utilization | die 2118.24 x 1701.00 um (goal of the limits met), 62.9 % at the freeze | floorplan, sign-off |
| Routing layers | signals Metal1-Metal5 | Metal1-Metal5, 0 router violations, DRC and LVS clean | sign-off |
| Coverage, mutants | 90 %, 26/30 and 14/20 | 99.7 % lines, 99.5 % branches, 28/30 and 20/20 | sign-off |
| Scan | full scan, chains of at most 1,000 | 16 chains, 12,311 flops, all shift; scan_en timed | `make scan_shift`, sign-off |
| Equivalence | netlist equal to RTL | proved, RTL to synthesis to routed netlist | `make equivalence_final` |
| Calibration | each loop converges | LMS and combiner met; elements met on seeds 1 to 3, missed with a perfect DAC | studies, specification |
| Hand-off views | Liberty agrees with flat timing | 792 figures a corner within 10 ps (worst 4.8 ps), on the views of `release1_1` | `make check_views` |

### Release 1.3 of gaibandha_cal (functional ECOs)

`make signoff DESIGN=gaibandha_cal_eco SIGNOFF_FLAGS=--release` in a fresh
clone of commit a4b15ac, with an empty build folder, rebuilt release 1.1
(final DEF byte-equal), applied release 1.2's element change and the gates
of `CONTROL`'s reset value and made the release run `release1_3c`
(07:20 to 08:43 UTC, 1 h 23 min 7 s, 14.0 GB, beside the build of
`release2_2`), which ended `SIGNOFF PASS gaibandha_cal_eco: 31 passed; not
applicable: rebuilt, levels, faults`, with the goals met and
`signoff/pending` empty, and every own check passed (excerpt in
[runs/release1_3_signoff.txt](runs/release1_3_signoff.txt)). The ECO's
configuration `signoff/gaibandha_cal_eco.toml` has release 1.1's locked
limits, modes, port budgets, exceptions and inserted logic, a `[frozen]`
table against release 1.1's final DEF and goals on the frozen figures. The
figures below come from `release1_3c`. Two attempts came first:
`release1_3a` (82e3d1b) lacked the patched copy that the sign-off run
reads, so its RTL checks could not run, and `release1_3b` (d9bd0a3)
passed the sign-off with the same figures but its own check
`reset_crossings` found no synthesis of that copy. Like release 1.1's, the
release run leaves the kit's extra DRC rules out at this size; they were
run on release 1.2's build, whose layout differs from this one by the three
gates (run `release1_2_drc`). See the run records "Release 1.2: the
remainder form in the released macro, as a functional ECO" and "Releases
1.3 and 2.2: CONTROL's reset value, and the tap checks in scan shift".

| Target | Specification | Measured (release 1.3) | Release 1.1 | Source |
|---|---|---|---|---|
| Core clock, slow corner with 5 % OCV | 160 MHz | setup +0.116 ns, hold +0.085 ns (fast) | +0.229, +0.095 ns | sign-off |
| Element calibration | acceptance of the Calibration section | met at three channels (a quarter by 1.7M to 2.0M cycles, perfect-DAC rms 103,241 LSB) | missed with a perfect DAC | `make study_long_eco_element`, run once on the patched RTL of a5d53e0 (release 1.2), outside the release run |
| Register interface reset | held estimates kept | every estimate read unchanged after a reset of the register interface alone | 134 of 144 reads change | bench case `reset_axil_hold`, `make reset_axil_hold_bad` |
| Clock insertion, slow | at most 2.7 ns (aim 2.55 ns) | 2.346 ns (core_clk), 2.211 ns (axil_clk) | 2.297 ns | `make clock_report` |
| Clock skew, slow, with OCV | at most 0.6 ns (aim 0.45 ns) | 0.462 ns (core_clk), 0.293 ns (axil_clk) | 0.416 ns | `make clock_report` |
| Frozen layout | pins, pin order, outline, clock tree, TopVia1 to TopMetal2 | all kept; 0 cells moved, 2,444 removed, 3,068 added, 6,129 nets rerouted | | sign-off frozen, goals |
| Metal5 straps | unchanged | equal to release 1.1's, shape for shape | | `make eco_straps` |
| Static IR drop per rail | at most 3 % | 0.10 % (1.105 mV) | 0.10 % | sign-off |
| Power, slow corner, workload | (estimate; aim at most 184 mW) | 184.25 mW | 183.3 mW | sign-off |
| Size | about 105,000 cells | 123,436 cells (golden netlist), 12,413 registers | 122,977 | sign-off size |
| Coverage, mutants | 90 %, 26/30 and 14/20 | 99.7 % lines, 99.5 % branches, 28/30 and 20/20 | same | sign-off |
| Scan | chains of at most 1,000 | 16 chains, 12,413 flops, all shift; longest 845 | 811 | `make scan_shift` |
| Equivalence | netlist equal to RTL | routed netlist equal to the patched RTL, through the golden netlist | | `make equivalence_eco` |
| Hand-off views | Liberty agrees with flat timing | 792 figures a corner within 10 ps (worst 5.4 ps slow, 3.7 ps fast), flat side in OpenSTA; LEF pins and outline equal to release 1.1's | 9 hold arcs 12 to 46 ps pessimistic | `make check_views` |

### Four-channel derivative gaibandha_cal_x4

`make signoff DESIGN=gaibandha_cal_x4 SIGNOFF_FLAGS=--release` in a fresh
clone of commit d9bd0a3, with an empty build folder, rebuilt release 2.0's
layouts from commit 04d0f52, the partition from the RTL, the kept top level
on its views and the gates of `CONTROL`'s reset value on it, and made the
release run `release2_2` (07:04 to 08:24 UTC, 1 h 19 min 9 s, 4.6 GB the
largest process, beside the build of `release1_3c`). It ended `SIGNOFF PASS
cal_channel: 30 passed` and `SIGNOFF PASS gaibandha_cal_x4: 32 passed; not
applicable: rebuilt, faults`, with the frozen checks of both levels, the
die-area goals, the throughput goal and the top level's goals on its frozen
figures judged and met and `signoff/pending` empty, and every own check that
the target runs passed. The partition's final DEF is release 2.1's byte for
byte and its GDS equal in content, and the top level's DEF and GDS are
those of the build that made the figures below (`make release_layout`);
the partition's pins, pin order and outline are release 2.0's and its flop
arrivals within 30 ps of release 2.0's (`make clock_window`). The top
level's frozen check compares it with release 2.0's final DEF: 0 cells
moved or removed, 3 added, 19 nets rerouted. The DRC of the merged GDS with
the partition's content and the kit's extra rules ran on release 2.1's
build, whose GDS differs from this one by the three gates and their wires,
and found no marker (`make merged_drc`, 44 minutes); it was not run again.
The figures come from `release2_2` (run records "Releases 1.3 and 2.2:
CONTROL's reset value, and the tap checks in scan shift", "Release 2.1.1:
timing models that agree with flat timing" and "Release 2.1: element
estimates without the dead zone", excerpt in `runs/release2_2_signoff.txt`;
earlier releases in [doc/release.rst](doc/release.rst)). The pictures are
of release 2.1's build; the three gates do not show at their scale.

| Target | Specification | `cal_channel` | `gaibandha_cal_x4` | Both levels flat | Source |
|---|---|---|---|---|---|
| Core clock, slow corner with 5 % OCV | 160 MHz, setup aim +0.10 ns | setup +0.109 ns, hold +0.078 ns | setup +0.233 ns, hold +0.101 ns | setup +0.233 ns, hold +0.0925 ns | sign-off of each level, both modes, three corners; `make flat_timing` |
| AXI4-Lite clock | 80 MHz, divided, aligned | | timed with core_clk | timed with core_clk | sign-off, flat timing |
| Throughput | 1 sample / 8 cycles / channel | 8.0 (bench at the x4 top) | 8.0 cycles per sample (goal met) | | bench, sign-off |
| Element calibration | a quarter from cycle 4,000,000; perfect DAC within 167,772 LSB | met in the model on the remainder form: a quarter by cycle 2,000,000, perfect DAC 103,241 LSB, null run at most 98,477 LSB | | | element and null studies, model of commit f7a633a |
| LMS loop latency | at most 7 cycles, 1-cycle update | | | 5 cycles (unit bench); tap update +1.040 ns setup in each partition | `make lms_loop`, flat timing |
| Clock insertion, slow with OCV | at most 2.7 ns (aim 2.55 ns) | 1.636 ns latest flop from `clk` (release 2.0: 1.627) | | 2.241 ns core_clk, 2.113 ns axil_clk | flat timing over every register of both levels and every SRAM clock pin |
| Clock skew, slow with OCV | at most 0.6 ns (aim 0.45 ns) | 0.270 ns | | 0.529 ns core_clk (0.397 ns over the flops alone), 0.281 ns axil_clk | flat timing |
| Static IR drop per rail | 1.5 % a level | 0.219 % from its TopMetal1 pins | 0.146 % from its TopMetal2 pins | | sign-off |
| Power, slow corner, workload | (estimate about 245 mW) | 59.7 mW | 245.4 mW with the four partitions | | sign-off |
| Size | about 39,000 a channel, about 6,000 at the top | 40,197 cells (limit 80,000) | 3,608 cells (limit 12,000), 7,365 placed | 164,396 synthesized | synthesis |
| Outline | 1.25:1, 63 % starting utilization, fixed | 590.40 x 1542.24 um (goal met) | die 2435.04 x 1954.26 um (goal met) | | floorplan, sign-off |
| Routing layers | signals Metal1-Metal5 | Metal1-Metal5, 0 router violations, DRC and LVS clean | Metal1-Metal5 in channels around the partitions, 0 router violations, DRC and LVS clean | merged GDS of release 2.1's build: the kit's decks with the extra rules, no marker (not run on release 2.2's three gates) | sign-off, `make merged_drc` |
| Coverage, mutants | 90 %, 26/30 and 14/20 | 99.2 % lines, 98.4 % branches, 28/30 and 20/20 | 99.4 % lines, 99.0 % branches, 29/30 and 20/20 | | sign-off |
| Scan | chains of at most 1,000 | 4 chains of 954 to 955 | 18 chains, 16,370 flops, all shift | | `make scan_shift_x4` |
| Equivalence | netlist equal to RTL | proved, RTL to synthesis to routed netlist | proved, with the partitions as boxes | | `make equivalence_final` at each level |
| Hand-off views | Liberty agrees with flat timing | 346 figures at each of three corners, all within 10 ps (worst 8.1 ps, model pessimistic) | 922 figures a corner, all within 10 ps (worst 4.7 ps) | port budgets all met by flat slack; partition models at the top level's own transitions and at index midpoints within 8.3 ps | `make check_views` at each level, `make model_error` |

## What is closed and what is open

Closed: the specification and interface, the reference model with its
convergence studies, the frozen RTL with its testbench (12 runs, serving
both tops), constraints of both modes at each level, the released macro
(release 1.1) with its release run, the four-channel derivative (release
2.0) in two levels with its release run, release 2.1 of the derivative
with an element update that meets the whole element acceptance and the
null study (perfect-DAC rms 103,241 LSB against 167,772), its partition
re-hardened within release 2.0's pins, outline and clock window and its
top level kept byte for byte, release 2.1.1 with the derivative's timing
models written again so that both levels' Liberty checks pass at every
corner against flat timing in OpenSTA, on release 2.1's layout, the designed clock trees, the
closure stage, DRC and LVS at each level and of the merged layout, the
self-contained hand-off views with their own checks at every level, the
partition's port budgets as flat timing measures them, one layout script
per stage shared by all levels, proofs of the surviving mutants 10, 13, 21
and 22, the derivative's checks across both levels (flat timing, scan shift
through all 18 chains, floorplan and scan rules at each level), and CI of
all three levels. Release 1.2 of `gaibandha_cal`: the remainder form in the
three-channel macro as a functional ECO on release 1.1's routed database,
with its measure and change stages, its own sign-off configuration with the
frozen table and goals, the equivalence of the routed netlist to the
patched RTL, the bench, coverage, mutants and studies at three channels on
the patched RTL, views whose Liberty models agree with flat timing in
OpenSTA and whose LEF equals release 1.1's, and CI of the patched
synthesis, bench, change stage and equivalence on every landing. Releases
1.3 and 2.2: `CONTROL` resets to 0x000 in both macros, made by three gates
on each macro's routed database (the control reset stage, in CI at both
levels), so that a held calibration survives a reset of the register
interface alone, with the bench case `reset_axil_hold` that shows it and
fails on the old reset value (`make reset_axil_hold_bad`); the LMS tap
checks hold in scan shift and guard the taps again after the next reset,
with the case `lms_after_scan` and its run on the old checks (`make
lms_after_scan_bad`); the top level's frozen check against release 2.0's
final DEF with goals on its frozen figures; and the documents' points that
a reader had to guess (unmapped addresses, ignored address bits, seeds
and PN enables of absent channels, reset timing, the combiner's edge and
the backpressure tolerance's condition).

Open or not checked, listed plainly:

- Release 1.3, like 1.2, misses two aims and meets their limits: the core
  clock's skew is 0.462 ns (aim 0.45 ns, limit 0.6 ns; release 1.1 0.416
  ns), because 85 of the 102 registers of the element change hang under 12
  new leaf buffers, and the power is 184.25 mW against the aim of 184 mW.
  Its setup slack at the slow corner is +0.116 ns, against +0.229 ns for
  release 1.1.
- The kit's extra DRC rules, which the release runs leave out at this size,
  were run on release 1.2's build (`release1_2_drc`) and not on release
  1.3's, which adds three gates and their wires; the merged DRC of the
  derivative (`make merged_drc`) was run on release 2.1's build and not on
  release 2.2's. Sign-off's own DRC and LVS passed on both new layouts.
- `reset_axil_hold_bad` runs at four channels only. In the RTL the shift of
  `lms_after_scan` opens the clock gates but moves no data along chains,
  which only the netlists' scan shift does, and that the tap checks judge
  the taps again after the reset was shown by a probe with a doubled tap
  step, not by a target. The `registers` case's reads that its text calls
  reset values are reads of estimates that had moved for 8 edges under the
  old reset value; the released set's text stays as it is.
- The sign-off command's frozen figures count the fill that the control
  stage takes out and puts back as neither removed nor added.
- Release 1.3's sign-off equivalence compares the final netlist with the
  golden netlist (release 1.1's synthesis with both changes made at netlist
  level), not with the patched synthesis as planned: against the patched
  synthesis 129 points of the element update's step registers were still
  open after 900 s, because the two syntheses build its multipliers
  differently. `make equivalence_eco` proves the golden netlist and the
  patched synthesis equal to the patched RTL.
- The macro carries no metal fill, and the kit's density rules fail on
  release 1.2's GDS (run `density1_2`, `make density`; not run on release
  1.3's, which adds three gates): Metal1 31.8 %,
  Metal2 to Metal5 8.4 to 15.1 %, TopMetal1 12.4 % and TopMetal2 15.6 %,
  against minima of 35 % and 25 %. Fill is left to the chip, as the
  integration notes say; sign-off does not check density.
- The change stage's repair rebuilds some 1,400 cones of the new logic, so
  1,138 of the added cells carry the repair's names rather than the ECO's
  own. Fill cells in the three windows are taken out and put back (17,588
  out, 16,589 in), which the sign-off figures do not count.

- Release 1.1's Liberty models stay as they were released: with OpenSTA as
  the flat side, nine hold arcs of the AXI4-Lite write inputs come out 12
  to 46 ps pessimistic in them. Release 1.2's models, written with each
  input timed alone, agree with flat timing within 5.4 ps.
- The partition's models stay up to 8.3 ps pessimistic on the read index
  and reset inputs, because the model writer times each input with the
  other inputs at the end of the transition axis; `make model_error`, which
  shows this at the top level's own pin transitions and between index
  points, is a study that lists such figures and fails only where a session
  could not run.
- The derivative misses the skew aim of 0.45 ns: flat timing reads 0.529 ns
  over every register of both levels and the eight SRAM clock pins, since
  the SRAM clock pins lead their capture flops by design; over the flops
  alone it is 0.397 ns. The limit of 0.6 ns is met.
- The sign-off DRC of the top level takes the partition as a black box.
  The merged layout is checked by the kit's decks (`make merged_drc`), with
  the grid rules run on a copy whose SRAM cell is emptied, because the
  kit's SRAM layout has 128 Metal1 pin shapes off the 5 nm grid in each
  copy, and sign-off takes the SRAM as a black box too.
- The sign-off mutants check still counts mutants 10, 13 and 22 as
  survivors, since no run of the bench can show them. `make mutant_proofs`
  proves them invisible at the ports from reset with `scan_mode` low
  ([tb/README.rst](tb/README.rst), section Proofs of the survivors). Mutant
  13's proof keeps the SRAM contents out in three parts and takes the kit's
  SRAM model as read. The equivalence tool gave no answer on two of the
  parts, which the property checker of SymbiYosys runs instead, and on the
  first form of the proof, with the kit's model. Those three jobs stay as
  failing targets outside CI.
- Release 2.1 drew a new survivor at `cal_channel`, mutant 21, which drops
  the reset of `u2_remainder`. The register loads zero at the first edge in
  reset, because `u1_shift` resets to 0 and masks it, so no port shows it.
  A proof on the whole correlator gave no answer within 900 s; `make
  mutant_proofs` proves it from reset on the divided-error stage cut out of
  the RTL, with `scan_mode` low (tb/README.rst gives why the cut is sound).
  The mutants check still counts it, since it judges the bench. Mutant 23 there (`u_interleave_combiner.y`) is the known lost
  reset of mutant 22. The new cases share the bench run `select_patterns`,
  since the sign-off command takes twelve runs at most.
- `make top_kept`, which showed release 2.1.1's top level byte-equal to
  release 2.0's, is out of `make signoff` since release 2.2 changed that
  layout, and passes at commit b84c4cc only. The sign-off frozen check now
  compares the top level with release 2.0's final DEF.
- The top level's global route reaches no overflow only without timing
  priority; a single Metal1 track above the partitions' top pins
  overflowed in earlier layouts.
- At four channels, `long_backpressure` keeps its stretch of 4,000 cycles
  with `m_axis_tready` low, so that chirps drop; the tolerance of 3L is run
  by `convergence` and `reset_core`. The four-channel cases of `combiner`
  and `pn_toggle` were changed to catch mutants, and the three-channel
  cases were not.
- Standing from release 1.1: the element correlator's dead zone in
  release 1.1 itself (with a perfect DAC the element estimates wander to
  1.33 times their bound; releases 2.1 and 1.2 remove it), the
  element loop's need for a busy input, the uncovered upper clip, the
  sign-off `rtl` check's random cycles on the CIC integrators (the
  project's equivalence proves them), no metal fill (run `density1_1`, as
  for release 1.2), IR drop
  with ideal feeds, corner SPEFs scaled from nominal rules, the flow's
  pessimism on the AXI4-Lite port paths, and the released macro's power of
  183.3 mW against its aim of 184 mW.

## Building and testing

The project needs the installed sign-off command `signoff`, the IHP
SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platforms in `$FLOW_HOME`,
OpenROAD, Yosys, SymbiYosys with Yices, Verilator and KLayout. The
synthesis, layout, simulation and equivalence tools, their versions and the
steps each one runs are listed in [tools/README.rst](tools/README.rst).

The test command is `bash .ci/run`. It checks the installs and runs
`scripts/ci.sh`, whose four groups run side by side. The released level's
benches: the reference model's self-checks, the short convergence studies
and their flipped-sign runs, the bench with coverage and mutants
(`signoff run ... --only lock,design,bench,coverage,mutants`), every bench
run in the four-state simulator, the LMS loop bench, and release 1.3's
bench on the patched RTL (`--only lock,design,bench`), its four-state runs
and its dead-zone case on the unpatched RTL, where it must fail. The
released level's layout: the comparison of the synthesized netlist with
release 1.1's and its run on a changed netlist, the flow at full size
through the closure stage with its checks against `signoff/pending`, the
floorplan and scan rules, the early sign-off on the placed design, the
equivalence proof of the routed netlist and the scan shift simulation, then
release 1.3's synthesis of the patched RTL, its change and control reset
stages on that closure database (which the finish stage would not change),
the equivalence of the changed netlist to the patched RTL and its scan
shift.
The derivative's
benches: the same bench at the four-channel top and at the partition, with
coverage and mutants, in the four-state simulator, the case
`element_dead_zone` on the released rounding, `reset_axil_hold` on the old
reset value of `CONTROL` and `lms_after_scan` on the old tap checks, where
each must fail, and the proofs of the surviving mutants with their runs on
bad changes. The derivative's
layouts: the partition through the closure stage with its floorplan rules,
query check, early sign-off and equivalence, then its views, then the top
level through the closure stage with the same checks, its control reset
stage with the equivalence of its netlist, and the scan shift through all
18 chains.

CI first checks that `build/` has 15 GB free, since a full CI build takes
about 10 GB. On a clean clone of 1a430f7, alone on the machine (run
`ci14`), it passed 41 steps with none failed in 23 min 52 s. On a clean
clone of d9bd0a3 (run `ci15`), which adds the control reset stages and the
two new bench checks, it passed 45 steps with none failed in 40 min 15 s
and 12.8 GB, run beside a release run of `gaibandha_cal`, so its time alone
was not measured. The later code commit a4b15ac adds a prerequisite to
`make reset_crossings`, which CI does not run.

| Target | Work |
|---|---|
| `make model` | regenerates the test cases of both channel counts from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `closure`, `finish` | the flow by stage, each from the database of the one before; `DESIGN=cal_channel` or `DESIGN=gaibandha_cal_x4` selects a level of the derivative |
| `make views` | GDS, LEF, Liberty (slow, fast; the partition also typical), netlist, SPEF, SDC per mode |
| `make signoff` | rebuilds every stage from a clean build, runs the sign-off command and the project's own checks; `SIGNOFF_FLAGS=--release` makes it the release run; `DESIGN=gaibandha_cal_x4` rebuilds and signs off the partition, then the top level, then runs the checks across both levels |
| `make checks` | TopMetal2 spacing, four-state reset simulation, reset crossings, clock report |
| `make density` | the kit's density rules on the final GDS, a table of each layer's density (a study: the layout has no metal fill) |
| `make equivalence_final scan_shift lms_loop` | equivalence, scan shift through every chain, LMS loop latency |
| `make mutant_proofs`, `mutant_proofs_bad` | proofs from reset that the surviving mutants change no port, and their runs on changes that must be found |
| `make check_views`, `check_views_bad` | view SDC against the constraints, Liberty against flat timing, LEF pins against the floorplan, at the derivative's levels every model's arcs against release 2.1's inventory, and at `gaibandha_cal_x4` the partition's port budgets against flat slack; `DESIGN=` selects the level |
| `make model_error`, `model_study DESIGN=gaibandha_cal_x4` | the partition's models at the top level's own pin transitions and at the midpoints between index points against flat timing, and the arcs behind the model writer's two habits in both timers |
| `make release_layout`, `release_layout_bad` | the partition's final DEF and GDS against release 2.1's, and the top level's against release 2.2's (sha256 sums of the DEFs, content digests of the GDS) |
| `make merged_drc`, `partition_gds` | the kit's DRC decks with the extra rules on the derivative's merged GDS, and the partition's cells in it against its signed-off GDS; each has a `_bad` run where it must fail |
| `make flat_timing`, `scan_shift_x4`, `tm2_spacing_x4`, `reset_crossings_x4` | the derivative across both levels: flat timing with insertion and skew, scan shift through all 18 chains, TopMetal2 spacing, reset crossings; each has a `_bad` run where it must fail |
| `make check_floorplan_level DESIGN=...` | floorplan and scan rules of a level of the derivative |
| `make frozen_start` | both levels of release 2.0 rebuilt from commit 04d0f52, the starts of the frozen checks and of the top level's refit |
| `make refit DESIGN=gaibandha_cal_x4` | release 2.0's top level timed with the new partition's views and repaired only where it misses; `finish` then starts from it |
| `make clock_window`, `top_kept` | the partition's earliest and latest flop arrivals within 30 ps of release 2.0's, and the top level's final DEF byte-equal to release 2.0's (out of `make signoff` since release 2.2, passes at commit b84c4cc); each has a `_bad` run |
| `make released_netlist`, `released_def`, `released_equal_bad` | the three-channel synthesized netlist and final DEF against release 1.1's sha256 sums |
| `make signoff DESIGN=gaibandha_cal_eco` | release 1.3: release 1.1 rebuilt and checked byte-equal, the ECO's reference synthesis, measure, change and control reset stages, finish and views, the sign-off run and the level's own checks |
| `make eco_measure`, `eco_change`, `eco_golden DESIGN=gaibandha_cal_eco` | the ECO's figures on the start database, the change on the routed database, and the golden netlist of the equivalence proof; `ECO_START_DB=` names another start (CI gives its closure database) |
| `make control DESIGN=gaibandha_cal_eco` or `DESIGN=gaibandha_cal_x4` | the gates of `CONTROL`'s reset value on the routed database (the element change stage's, or the refitted top level's); `CONTROL_START_DB=` names another start |
| `make equivalence_eco`, `equivalence_eco_bad DESIGN=gaibandha_cal_eco` | the patched synthesis and the golden netlist against the patched RTL, the routed netlist against the golden one; release 1.1's netlist must be found different |
| `make eco_straps`, `eco_straps_bad`, `check_lef_equal`, `eco_picture DESIGN=gaibandha_cal_eco` | Metal5 straps and LEF pins and outline against release 1.1's, each with a `_bad` run; the picture of the ECO's cells |
| `make study_short_eco`, `bench_four_state_eco`, `element_dead_zone_eco_bad` | the ECO level's studies at three channels on the remainder form, its four-state bench, and its dead-zone case on the unpatched RTL |
| `make element_dead_zone_bad` | the bench case `element_dead_zone` on the released rounding, where it must fail |
| `make reset_axil_hold_bad`, `lms_after_scan_bad` | the bench case `reset_axil_hold` with `CONTROL` resetting to 0x700, and `lms_after_scan` with the old tap checks, where each must fail |
| `make picture_x4 clock_picture_x4 DESIGN=gaibandha_cal_x4` | the derivative's pictures in `doc/` |
| `make study_short`, `make study` | short and long convergence studies of the calibration loops |

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes, measured figures |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model, modulator source and case generator |
| `tb/`, `tests/` | top-level bench, LMS loop bench, generated cases, own check harnesses |
| `constraints/` | SDC of the modes `func` and `shift` of each level |
| `flow/` | floorplan, power grid, placement, clock tree, routing, ECO, closure and views scripts of the released level, which are also the shared scripts of every level; `flow/cal_channel/` and `flow/gaibandha_cal_x4/` hold each derivative level's settings, the stages that it builds its own way and its own steps in the shared scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | own checks and the CI script |
| `signoff/`, `designs/` | sign-off configuration and locked limits of each level, the pending list, and the design descriptions of the derivative's levels |
| `runs/` | the table of runs and a record of each run that decided something |
