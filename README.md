# Grackler-ECD

Grackler-ECD is a 16-coil, four-tone eddy-current array demodulator for tube
inspection, built in IHP SG13G2 as one flat level, `grackler`, with its
83-pad ring. It synthesizes a four-tone excitation for a board DAC,
deserializes two 8-channel ADCs at 4 MSPS per coil, demodulates every coil at
every tone in eight multiply-accumulate lanes, fits and applies a per-coil
calibration, and sends one 160-word frame per window to a host over an 8-bit
port. The core runs at 104 MHz (9.615 ns) at the slow corner.

![Layout of run 16: pad ring, seal ring, the lane column of eight SRAMs in the west, tables, calibration and frame buffer macros in the east](runs/layout.png)

**Status: signed off, release 1.0 = commit a58d92e.** Run 16 is a
complete `make signoff SIGNOFF_ARGS=--release` from a fresh clone of commit
a58d92e, with an empty build folder and an empty HOME: synthesis of the
frozen RTL to the GDS with seal ring and fill, the hand-off views, then the
whole `signoff run --release` in both modes (`func`, `shift`) at the slow,
typical and fast corners, the project's own checks, the read-back of the
views and the pad-list comparison. Sign-off gave **SIGNOFF PASS** with
nothing open (30 checks passed and 4 had nothing to judge), and every own check passed. `signoff/pending` is
gone. Figures below come from run 16 unless a row names another run; its
record is `runs/16_release.rst`, and `runs/signoff.csv` holds the figures of
run 15, which run 16 repeated within the record check's 2%.

## Targets and results

Each target of the specification is listed below with its measured value.
A run number refers to `runs/runs.csv` and its record in `runs/`.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup, every mode and corner | 9.615 ns, WNS >= 0 | +0.093 ns (functional, slow) | sign-off slack, run 16 | met |
| Hold, every mode and corner | WNS >= 0 | +0.092 ns (shift, fast) | sign-off slack, run 16 | met |
| Reset recovery and removal | slack >= 0 | recovery +1.916 ns slow, removal +0.376 ns fast (functional); in shift mode rst_n is bounded by 40 ns with +18.41 ns to spare (run 12: recovery +0.047 ns) | sign-off timing reports, run 16 | met |
| Setup and hold uncertainty | 3% of period, 50 ps | in both mode SDCs | sign-off sdc, run 16 | met |
| Port budgets (ADC 40%, DAC 45%, host 50%, SPI 40%) | as the specification | in both mode SDCs, met at every corner | sign-off sdc, constrained and slack, run 16 | met |
| Insertion delay, clk pad to every flop and SRAM | 3.5 ns | 2.819 ns slow, 1.378 ns fast | project's clock report, run 16 | met |
| Skew with SRAM internal latency | 0.6 ns | 0.410 ns slow, 0.329 ns fast (plan target 0.3 ns not reached) | project's clock report, run 16 | met |
| Clock slew at register clock pins, typical corner | 150 ps | every pin within | sign-off clocks, run 16 | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no core pin over; pads' board-facing pins held to their delay tables | sign-off electrical, run 16 | met |
| Hold buffers | under 10% of cell area | 4.64% | project's hold-buffer report, run 16 | met |
| Static IR drop | 3% per rail | 0.565% (6.78 mV), fed at the supply pads | sign-off ir, run 16 | met |
| Power at 104 MHz, bench workload | none set | 102.50 mW (macros 34.74, pads 21.28, clock 19.68 mW) | sign-off power, run 16 | recorded |
| Fixed reference latency | all lanes, at most 4 cycles | 4 edges, every lane on one edge | SymbiYosys proof (abc pdr), commit 9e8bd59; bit-exact bench | met |
| Throughput | at least 25.0 frame bytes per us | 25.60 | sign-off goals (bench workload), run 16 | met |
| Die area | at most 7,243,419 um2 | 7,243,418.6 um2 (2,691.36 um square) | sign-off goals, run 16 | met |
| Starting utilization | 52% | 52.3% | floorplan check, run 16 and CI | met |
| Size | about 32,000 cells | 37,122 logic cells (47,628 with buffers), 6,100 registers, 12 SRAMs, 83 pads | sign-off size, run 16 | estimate exceeded by 16%; LANES kept at 8 (run 01) |
| Global route overflow, router violations, antennas | 0 | 0, 0, 0 | run 16 | met |
| DRC and LVS | clean | DRC 0 violations with the main rules (the extra rules, which a release leaves out, passed in run 14); 1,125 Pad.fR markers inside the kit's bond pad and I/O cells not counted; LVS 27 of 27 | sign-off drc and lvs, run 16 | met |
| Signal layers | Metal1 to Metal5 | every signal and clock wire and via on Metal1 to Metal5; the 55 signal ports' bond-pad pins on TopMetal2 left out | project's signal-layer check, run 16 | met |
| Equivalence and RTL match | proved | final netlist equal to the synthesized one and to the RTL, with scan_enable and test_mode held low | sign-off equiv and rtl, run 16 | met |
| Gate-level simulation | every run, both netlists | 24 of 24: every bench run on both netlists from three random starts and all ones | sign-off gatesim, run 16 | met |
| Bench, coverage, mutants | pass, 90% lines and branches, 26 of 30 and 14 of 20 | 12 of 12 runs (18 items), 98.9% and 97.6%, 30 of 30 and 17 of 20 | sign-off bench, coverage and mutants, run 16 and CI | met |
| Scan shift through every chain | every chain | 11 of 11 chains over 1,420 cycles, host_stall toggling, rst_n held high | scan shift simulation, run 16 | met |
| Four-state reset | no unknown control output | every output known | Icarus reset run, run 16 | met |

## Hand-off

Chip integration receives the items below, each built from the final
database by `make signoff` or by its own target. Generated views stay in the
build folder. The pad list and clock report are committed in `doc/`.

| Item | Target | Where |
|---|---|---|
| GDS with seal ring and fill | `make gds` | `build/grackler/grackler.gds` and `views/grackler.gds` |
| LEF abstract, bond pads on TopMetal2 | `make views` | `build/grackler/views/grackler.lef` |
| Liberty models, slow and fast | `make views` | `build/grackler/views/grackler_{slow,fast}.lib` |
| Netlist with pads, scan chains and clock tree | `make views` | `build/grackler/views/grackler.v` |
| SPEF, slow and fast | `make views` | `build/grackler/views/grackler_{slow,fast}.spef` |
| SDC, functional and shift | `make views` | `build/grackler/views/grackler_{func,shift}.sdc` |
| Pad list of the 88 leads | `make pad-list` (compared by `make signoff`) | `doc/pad_list.rst` |
| Clock report, SRAM pins and lane groups | `make clock-report-file` | `doc/clock_report.txt` |

`make views-readback` reads the LEF and netlist into OpenROAD and the models,
netlist, SPEF and constraints into OpenSTA, and the Grackler-ECD chip
integration notes describe each view (section 4), the pads (section 1) and
the clock report (section 5).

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
  DRC rules for a design of over 10,000 cells; run 14's non-release run
  passed them on the layout before run 15's pad buffer.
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
  placement stage does not source. Flow scripts stay as released.
- Two paths of the flow that release 1.0 never took are weak. The routed
  repair in `flow/eco.tcl` would try to resize a reset tree buffer, which is
  dont_touch, before it checks the net's mark. The lane gate cloning in
  `flow/cts.tcl` takes the clone's clock pin as CLK, so a cloned inverter
  would stop the stage; only sg13g2_slgcp_1 gates were cloned.

## RTL freeze

The RTL is frozen at commit cc8966c; runs 10 to 16 are made from it. From
there on an RTL change needs a reason from a report, a review finding or a
failing test, written in its commit message. None has been needed: the
reset distribution is built by the flow (`flow/reset_tree.tcl`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with wrappers for SRAMs, clock gates and synchronizers |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `model/`, `tests/cases/` | bit-exact reference model, generated vectors and their generator, and the own checks' bad inputs |
| `tests/formal/` | proof of the 4-edge reference latency |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk`, and the hand-off views (`flow/views.mk`) |
| `scripts/` | the project's own measurements: floorplan check, clock report, hold buffers, TopMetal2 spacing, signal layers, scan shift, four-state reset, pad list; the layout and congestion pictures |
| `signoff/` | sign-off configuration and locked limits |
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
| `make test` | the landing checks, run by `.ci/run`: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on the placed database, the floorplan check's expected failure on a bad input, the floorplan check, and every own check's expected failure on its bad input (`make own-checks-bad-inputs`); 6 minutes (339 s) on 15 cores for commit 9c6309a, with an empty HOME |
| `make place` | synthesis to scan-stitched placement |
| `make gds` | the routed, filled GDS with seal ring |
| `make views`, `make views-readback` | the hand-off views, and their read-back |
| `make signoff` | everything from a clean checkout to GDS and the views, then the whole `signoff run`, the project's own checks, the read-back of the views and the pad-list comparison with their bad inputs (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `--release` applies the release bars); 48 minutes on 15 cores in run 16 |
| `make pad-list`, `make clock-report-file` | the pad list and the clock report for hand-off (`PAD_LIST=`, `CLOCK_REPORT_FILE=` and `HANDOFF_RUN=` name the output and its run) |
| `make picture`, `make congestion` | the layout picture from the GDS, and the global-route congestion map |
| `make formal` | the reference-latency proof |
| `make vectors` | regenerates the bench vectors from the model |

The test command is `make test`.
