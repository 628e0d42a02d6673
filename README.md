# Grackler-ECD

Grackler-ECD is a 16-coil, four-tone eddy-current array demodulator for tube
inspection, built in IHP SG13G2 as one flat level, `grackler`, with its
83-pad ring. It synthesizes a four-tone excitation for a board DAC,
deserializes two 8-channel ADCs at 4 MSPS per coil, demodulates every coil at
every tone in eight multiply-accumulate lanes, fits and applies a per-coil
calibration, and sends one 160-word frame per window to a host over an 8-bit
port. The core runs at 104 MHz (9.615 ns) at the slow corner.

![Layout of run 16: pad ring, seal ring, the lane column of eight SRAMs in the west, tables, calibration and frame buffer macros in the east](runs/layout.png)

## Releases

Both releases are signed off. Release 1.1 is built as an ECO on the release
1.0 database, and `make` builds both from one checkout.

| Release | Commit | Change | Sign-off |
|---|---|---|---|
| 1.0 | a58d92e | first release | run 16: `make signoff SIGNOFF_ARGS=--release` from a clean checkout, SIGNOFF PASS |
| 1.1 | af77e1b | a register write of any value to SLIP_COUNT0, SLIP_COUNT1, DROP_COUNT or FRAME_COUNT clears that counter and nothing else | run 18: one `make signoff SIGNOFF_ARGS=--release` from a clean checkout, SIGNOFF PASS for release 1.0 and for the ECO configuration |

**Release 1.1 = commit af77e1b.** Run 18 is a complete `make signoff
SIGNOFF_ARGS=--release` from a fresh clone of af77e1b, with an empty build
folder and an empty HOME. It built release 1.0 from its frozen RTL to the
GDS with seal ring and fill, and ran `signoff run signoff/grackler.toml
--release`, the own checks and the read-back of the views. It then
synthesized the patched sources of release 1.1, ran the ECO on the release
1.0 database, the release 1.0 final stage, GDS and view rules on its
result, and `signoff run signoff/grackler_eco1.toml --release`, the own
checks and the read-back on the ECO's database. It exited 0 after 5,473 s.
Both configurations gave **SIGNOFF PASS** with nothing open: release 1.0
with 30 checks passed, release 1.1 with 31 (its [frozen] check had
something to judge), each with record 19 of 19. Every own check passed on
both databases, both sets of views read back, and `signoff/pending` does
not exist. The kit's extra DRC rules, which a `--release` run leaves out,
passed with 0 violations on both GDS files, and the kit's antenna deck in
its stricter form found no marker on either (run 17, on GDS files that run
18 repeated but for their timestamps). Figures below come from run 18
unless a row names another run. Its record is `runs/18_release_1_1.rst`,
and run 17 (`runs/17_eco1.rst`) records how the ECO was made. The commits
after af77e1b add records, documents and the GDS checksum script, and
change nothing that the build reads.

The ECO (flow description, section 14) adds 161 cells on the sites of fill
cells beside their loads: an AND at the D pin of each of the 128 counter
flops, a write decode of 17 cells beside the SPI write address register,
and 16 buffers that keep each clear's fanout at 8. No cell of release 1.0
moves, and pins, pin order, outline, clock tree and placement are those of
release 1.0, which sign-off's [frozen] check holds. The specification
(sections 4.2 and 17) and the interface notes (section 5.12) give release
1.1's behaviour beside release 1.0's, and the testbench tests the clear
against counted events in the cycle before, of and after it, frame_reset,
rst_n and an ADC hold. The ID register keeps its release 1.0 value, so
software tells the releases apart by clearing a counter.

## Targets and results

Both releases are held to the same targets of the specification, listed
below with the measured values. Release 1.0's figures come from run 16 and
release 1.1's from run 18 unless the cell names another run. A run number
refers to `runs/runs.csv` and its record in `runs/`.

| Target | Limit | Release 1.0 | Release 1.1 | Source | State |
|---|---|---|---|---|---|
| Core clock, setup, every mode and corner | 9.615 ns, WNS >= 0 | +0.093 ns (functional, slow) | +0.093 ns (functional, slow) | sign-off slack | met |
| Hold, every mode and corner | WNS >= 0 | +0.092 ns (shift, fast) | +0.051 ns (shift, fast), the new path from the SPI write address to FRAME_COUNT | sign-off slack | met |
| Reset recovery and removal | slack >= 0 | recovery +1.916 ns slow, removal +0.376 ns fast (functional); rst_n in shift mode bounded by 40 ns with +18.41 ns to spare | recovery +1.916 ns slow, removal +0.376 ns fast (functional); rst_n in shift mode bounded by 40 ns with +18.39 ns to spare | sign-off timing reports | met |
| Setup and hold uncertainty | 3% of period, 50 ps | in both mode SDCs | the same SDCs | sign-off sdc | met |
| Port budgets (ADC 40%, DAC 45%, host 50%, SPI 40%) | as the specification | met at every corner | met at every corner | sign-off sdc, constrained and slack | met |
| Insertion delay, clk pad to every flop and SRAM | 3.5 ns | 2.819 ns slow, 1.378 ns fast | 2.819 ns slow, 1.378 ns fast | project's clock report | met |
| Skew with SRAM internal latency | 0.6 ns | 0.410 ns slow, 0.329 ns fast | 0.410 ns slow, 0.329 ns fast | project's clock report | met (plan target 0.3 ns not reached) |
| Clock slew at register clock pins, typical corner | 150 ps | at most 60 ps | at most 60 ps | sign-off clocks | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no core pin over; pads' board-facing pins held to their delay tables | the same | sign-off electrical | met |
| Hold buffers | under 10% of cell area | 4.64% | 4.63% | project's hold-buffer report | met |
| Static IR drop | 3% per rail | 0.565% (6.78 mV) | 0.565% (6.78 mV) | sign-off ir, fed at the supply pads | met |
| Power at 104 MHz, bench workload | none set | 102.50 mW (macros 34.74, pads 21.28, clock 19.68 mW) | 102.51 mW (macros 34.74, pads 21.28, clock 19.69 mW) | sign-off power | recorded |
| Fixed reference latency | all lanes, at most 4 cycles | 4 edges, every lane on one edge | unchanged, the ECO touches no reference path | SymbiYosys proof (abc pdr), commit 9e8bd59; bit-exact bench | met |
| Throughput | at least 25.0 frame bytes per us | 25.60 | 25.60 | sign-off goals (bench workload) | met |
| Die area | at most 7,243,419 um2 | 7,243,418.6 um2 (2,691.36 um square) | the same outline | sign-off goals and frozen | met |
| Starting utilization | 52% | 52.3% | 52.3% (release 1.0's floorplan) | floorplan check, and CI | met |
| Size | about 32,000 cells | 37,122 logic cells (47,628 with buffers), 6,100 registers, 12 SRAMs, 83 pads | 37,189 logic cells in the patched synthesis (47,745 with buffers); the layout holds release 1.0's cells and 161 more | sign-off size | estimate exceeded by 16%; LANES kept at 8 (run 01) |
| Global route overflow, router violations, antennas | 0 | 0, 0, 0 | router violations 0, antennas 0 | flow reports and sign-off antenna | met |
| DRC and LVS | clean | DRC 0 with the main rules, and 0 with the extra rules on the same GDS (run 17); LVS 27 of 27 | DRC 0 with the main rules, and 0 with the extra rules on the same GDS (run 17); LVS 27 of 27 | sign-off drc and lvs; 1,125 Pad.fR markers inside the kit's bond pads and I/O cells not counted | met |
| Antennas, strict deck (diode counted only where joined up to the layer) | none over 200 | 0 markers (run 17) | 0 markers (run 17) | `make antenna-strict`, `make eco1-antenna-strict` | met |
| Signal layers | Metal1 to Metal5 | every signal and clock wire and via on Metal1 to Metal5; the 55 bond-pad pins on TopMetal2 left out | the same | project's signal-layer check | met |
| Equivalence and RTL match | proved | final netlist equal to the synthesized one and to the RTL, with scan_enable and test_mode held low | the ECO's final netlist equal to the patched synthesis and to the patched RTL | sign-off equiv and rtl | met |
| ECO bounds | cells added 161, moved 0, nets rerouted 420 (flow description, section 14.2) | | 161, 0, 400; ports, pins, pin order, outline, clock tree and placement unchanged | sign-off frozen and goals | met |
| Gate-level simulation | every run, both netlists | 24 of 24 | 24 of 24 | sign-off gatesim | met |
| Bench, coverage, mutants | pass, 90% lines and branches, 26 of 30 and 14 of 20 | 12 of 12 runs, 98.9% and 97.6%, 30 of 30 and 17 of 20 | 12 of 12 runs, 99.0% and 97.8%, 30 of 30 and 18 of 20 | sign-off bench, coverage and mutants, and CI | met |
| Scan shift through every chain | every chain | 11 of 11 chains over 1,420 cycles | 11 of 11 chains over 1,420 cycles | scan shift simulation | met |
| Four-state reset | no unknown control output | every output known | every output known | Icarus reset run | met |

## Hand-off

Chip integration receives the items below for each release, each built
from the final database by `make signoff` or by its own target. Release
1.0's items are built in `build/grackler`, and release 1.1's in
`build/eco1/grackler` by the `eco1-` targets. Generated views stay in the
build folder. The pad list and clock report are committed in `doc/`.

| Item | Release 1.0 | Release 1.1 | Where (1.0, 1.1) |
|---|---|---|---|
| GDS with seal ring and fill | `make gds` | `make eco1-gds` | `grackler.gds` and `views/grackler.gds` |
| LEF abstract, bond pads on TopMetal2 | `make views` | `make eco1-views` | `views/grackler.lef` |
| Liberty models, slow and fast | `make views` | `make eco1-views` | `views/grackler_{slow,fast}.lib` |
| Netlist with pads, scan chains and clock tree | `make views` | `make eco1-views` | `views/grackler.v` |
| SPEF, slow and fast | `make views` | `make eco1-views` | `views/grackler_{slow,fast}.spef` |
| SDC, functional and shift | `make views` | `make eco1-views` | `views/grackler_{func,shift}.sdc` |
| Pad list of the 88 leads | `make pad-list` | compared by the ECO's own checks | `doc/pad_list.rst`, equal for both releases |
| Clock report, SRAM pins and lane groups | `make clock-report-file` | `make clock-report-file OWN_BUILD=build/eco1/grackler OWN_FINAL=build/eco1/grackler/11_final.odb` | `doc/clock_report.txt`, equal for both releases |

The ECO changes no pad, pin or clock cell. The pad list regenerated from
the ECO's database equals `doc/pad_list.rst`, which the ECO's own checks
compare on every `make signoff`, and the clock report regenerated from it
equals `doc/clock_report.txt` line for line but for the two header lines
that name the database and the run (run 18). The LEF, Liberty and SDC
views of release 1.1 have release 1.0's pins.

`make views-readback` and `make eco1-views-readback` read the LEF and
netlist into OpenROAD and the models, netlist, SPEF and constraints into
OpenSTA, and the Grackler-ECD chip integration notes describe each view
(section 4), the pads (section 1) and the clock report (section 5).

## Open items and known weaknesses

- The skew of 0.410 ns meets the specification's 0.6 ns but not the plan's
  target of 0.3 ns. The lanes now spread by 0.065 to 0.197 ns (run 14); the
  widest span runs from a tone unit register to a calibration register.
- Insertion delay at the slow corner rose by 19 ps with the lane gate
  clones (2.800 to 2.819 ns), against the intent of keeping a change only
  where insertion does not grow; the clones were kept for the skew and
  setup they gained (runs 13 and 14).
- The SPI clear (spi_cs_n in functional mode, rst_n in test mode) is still
  buffered by the flow's design repair as chains of sg13g2_buf_1; it is no
  synchronized reset and has 18.4 ns to spare in shift mode (run 14).
- The shift repair inserts 2,176 hold buffers against 589 in run 12 at the
  same thread count, for a smaller area share (4.64% against 4.90%); the
  reason was not followed up.
- The size is 16% above the plan's estimate of 32,000 cells, because LANES
  stays at 8 to keep the 12 SRAMs that the requirements name.
- Sign-off takes rst_n into the SPI shift logic (scheme `other`) on its
  stated reason, and its DRC and LVS treat the SRAMs, pads and bond pads as
  black boxes; antennas on the pads' inputs are not checked, for want of
  antenna areas in their LEF. A `--release` run leaves out the kit's extra
  DRC rules for a design of over 10,000 cells. They passed with 0
  violations on release 1.0's GDS of run 16 and on release 1.1's GDS in
  run 17, each without `--release` (runs/17_eco1.rst). The kit's antenna
  deck in its stricter form found no marker on either GDS (run 17); it
  fails on release 1.0's GDS with its 1,240 antenna diodes removed.
- Release 1.1's hold slack in shift mode at the fast corner is 0.051 ns,
  against 0.092 ns in release 1.0. The new path from the SPI write address
  register to the counters is a crossing with no hold check in functional
  mode, but the shift constraints time every clock from the tester's one
  source. No hold buffer was added, since the slack is positive.
- The ECO reroutes more than the nets it touches. The 20 clock trunk nets
  are routed again, because the router does not restore their wide wires
  (the first attempt left clock_row2 at an antenna ratio of 775), and the
  router rips up 94 neighbour nets, among them 14 clock leaf nets and 12
  reset tree nets, to clear the markers of its first pass. Insertion delay
  and skew are unchanged to the picosecond. The bound of 420 rerouted nets
  rests on run 17's count of neighbours, since the router's choice has no
  bound that the netlist gives.
- A read in the first cycle after a write-clear, which the interface notes
  specify (section 5.12), cannot be made through the SPI port, so the bench
  reads at the earliest SPI read instead. A slip at the tick just before an
  ADC hold, cleared in the cycle after that tick, cannot be made either,
  since the hold needs a CONTROL write of its own.
- The release 1.1 generator (`eco/eco1_model.patch`) checks that SPI
  accesses do not overlap between every pair of restarts. Release 1.0's
  generator checked only after the last restart; its vectors are unchanged
  and pass the stricter check.
- One of the mutant runs made while the bench patch was written counted a
  mac_lane mutant as a survivor with an empty proof log, where the two
  other runs proved it equivalent (29 of 30, still over the bar).
- Global placement is wirelength-driven. Timing-driven placement stopped on
  an earlier netlist with a tool assertion (no smallest triggering object
  was found); on the current netlist it runs but leaves clk_core 0.78 ns
  worse after placement.
- The lead numbering of the pad list (lead 1 at the north end of the west
  side, counter-clockwise) is the project's own choice, as the requirements
  give only 22 leads a side; six bond pads lie within 2.5 um of a slot
  boundary.
- Duplicated code that is not mended: `tests/formal/reference_latency.sv`
  repeats the core's wiring of the tone unit, sequencer and lanes (the
  harness needs abstract memories), `grackler_core.sv` wires the two ADC
  paths as near copies (RTL frozen), and `flow/reset_tree.tcl` defines
  `driven_net`, a copy of `output_of` in `flow/clock_report.tcl`, which the
  placement stage does not source. Flow scripts stay as released, and
  `eco/eco1.mk` repeats the two recipe lines of the final stage and the GDS
  rule of `flow/flow.mk` for the ECO's folder.
- Two paths of the flow that release 1.0 never took are weak. The routed
  repair in `flow/eco.tcl` would try to resize a reset tree buffer, which is
  dont_touch, before it checks the net's mark. The lane gate cloning in
  `flow/cts.tcl` takes the clone's clock pin as CLK, so a cloned inverter
  would stop the stage; only sg13g2_slgcp_1 gates were cloned.

## RTL freeze

The RTL is frozen at commit cc8966c; runs 10 to 16 are made from it. From
there on an RTL change needs a reason from a report, a review finding or a
failing test, written in its commit message. None has been needed: the
reset distribution is built by the flow (`flow/reset_tree.tcl`). Release
1.1's RTL change is the patch `eco/eco1_rtl.patch`, applied to a copy, and
the frozen RTL stays release 1.0's.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with wrappers for SRAMs, clock gates and synchronizers |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `model/`, `tests/cases/` | bit-exact reference model, generated vectors and their generator, and the own checks' bad inputs |
| `tests/formal/` | proof of the 4-edge reference latency |
| `constraints/` | SDC by mode (`func`, `shift`), shared by both releases |
| `eco/` | release 1.1: the patches of RTL, design file, model and bench, the ECO script on the release 1.0 database, its make rules, the cone count and the ECO picture |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk`, and the hand-off views (`flow/views.mk`) |
| `scripts/` | the project's own measurements: floorplan check, clock report, hold buffers, TopMetal2 spacing, signal layers, scan shift, four-state reset, pad list, the stricter antenna deck; the layout and congestion pictures, and a GDS checksum without timestamps |
| `signoff/` | sign-off configurations of release 1.0 (`grackler.toml`) and release 1.1 (`grackler_eco1.toml`) and the locked limits that both include |
| `doc/` | specification, interface, design review, integration notes, flow, own checks, pad list and clock report |
| `runs/` | table of runs, run records, sign-off figures (`signoff.csv`), the layout picture and the congestion map |

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only `SIGNOFF PASS` is signed off), Yosys with read_slang, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, SymbiYosys, KLayout, Magic, Netgen,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT` with the flow platform in
`$FLOW_HOME`.

## Commands

| Command | What it does |
|---|---|
| `make test` | the landing checks, run by `.ci/run`: `signoff run --only lock,design,bench,coverage,mutants` of both configurations (release 1.1's on the patched copy), the flow through global placement, `signoff run --early` on the placed database, the floorplan check's expected failure on a bad input, the floorplan check, and every own check's expected failure on its bad input (`make own-checks-bad-inputs`); 9 minutes (542 s) on 15 cores for commit 5dfce60, with an empty HOME (637 s for af77e1b beside run 18) |
| `make place` | synthesis to scan-stitched placement |
| `make gds` | the routed, filled GDS with seal ring |
| `make views`, `make views-readback` | the hand-off views, and their read-back |
| `make signoff` | everything from a clean checkout to GDS and the views, then the whole `signoff run`, the project's own checks, the read-back of the views and the pad-list comparison with their bad inputs (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `--release` applies the release bars); then the same for release 1.1 through `make eco1-signoff`, whose sign-off always runs with `--release`; 91 minutes (5,473 s) on 15 cores for both releases in run 18 |
| `make eco1-src`, `make eco1-synth` | the patched copy of the sources in `build/eco1/src`, and its synthesis with the release 1.0 script |
| `make eco1`, `make eco1-gds`, `make eco1-views` | the ECO on the release 1.0 database and the release 1.0 final stage, the GDS with seal ring and fill, and the hand-off views of release 1.1 |
| `make eco1-signoff`, `make eco1-own-checks`, `make eco1-views-readback` | sign-off of release 1.1 with `--release`, the own checks on its database, and the read-back of its views |
| `make antenna-strict`, `make eco1-antenna-strict`, `make antenna-strict-bad-input` | the kit's antenna deck in its stricter form on either GDS (about 14 minutes each on one core), and its expected failure on release 1.0's GDS without antenna diodes |
| `make eco1-picture` | the ECO's new cells beside the counter flops |
| `make pad-list`, `make clock-report-file` | the pad list and the clock report for hand-off (`PAD_LIST=`, `CLOCK_REPORT_FILE=` and `HANDOFF_RUN=` name the output and its run) |
| `make picture`, `make congestion` | the layout picture from the GDS, and the global-route congestion map |
| `make formal` | the reference-latency proof |
| `make vectors` | regenerates the bench vectors from the model |

The test command is `make test`.
