# Grackler-ECD

Grackler-ECD is a 16-coil, four-tone eddy-current array demodulator for tube
inspection, built in IHP SG13G2 as one flat level, `grackler`, with its
83-pad ring. It synthesizes a four-tone excitation for a board DAC,
deserializes two 8-channel ADCs at 4 MSPS per coil, demodulates every coil at
every tone in eight multiply-accumulate lanes, fits and applies a per-coil
calibration, and sends one 160-word frame per window to a host over an 8-bit
port. The core runs at 104 MHz (9.615 ns) at the slow corner.

![Layout of run 21: pad ring, seal ring, the lane column of eight SRAMs in the west, tables, calibration and frame buffer macros in the east, and the 86 spare cell groups marked in magenta](runs/layout.png)

## Releases

Three releases are signed off. Release 1.2 is the one that main builds.

| Release | Commit | Change | Sign-off | How to build it |
|---|---|---|---|---|
| 1.0 | a58d92e | first release | run 16; rebuilt in run 20 with equal GDS | `make releases` (from af77e1b), or `make signoff` in a checkout of a58d92e |
| 1.1 | af77e1b | a register write of any value to SLIP_COUNT0, SLIP_COUNT1, DROP_COUNT or FRAME_COUNT clears that counter, added by an ECO on release 1.0's layout | run 18; rebuilt in run 20 with equal GDS | `make releases`, or `make signoff` in a checkout of af77e1b |
| 1.2 | 4128d23 | release 1.1's function, implemented again from synthesis with 86 spare cell groups for metal-only changes, and the weaknesses listed against release 1.0 mended | run 21 | `make signoff` in a checkout of 4128d23 or later |

**Release 1.2 = commit 4128d23.** Run 21 is a complete `make signoff
SIGNOFF_ARGS=--release` from a fresh clone of 4128d23 beside the lock
folder, with an empty build folder and an empty HOME. It built release 1.2
from its RTL to the GDS with seal ring and fill and its views, ran
`signoff run signoff/grackler.toml --release`, the own checks with the
spare check, the read-back of the views, and the bad inputs of the
read-back, the pad-list comparison and the spare check, and exited 0 after
4,144 s. Sign-off gave **SIGNOFF PASS** with 30 checks passed and nothing
open, the lock compared and the record 19 of 19 within 2% of
`runs/signoff.csv`. Every own check passed, the spare check among them,
and each bad input failed as it should. `signoff/pending` does not exist.
Figures below come from run 21 unless a row names another run. Its record
is `runs/21_release_1_2.rst`, and run 19 (`runs/19_spare_floorplan.rst`)
records how the spare floorplan and the mends were made. The commits after
4128d23 add records and documents and the hand-off files written from run
21's database. One of them, 57c393d, also removes a procedure left without
a caller in `flow/regions.tcl` and sets the spare step's per-group
constants once; its placement step wrote the same spare list, scan chains
and placement reports as run 21, and CI passed on it in 422 s.

`make releases` clones the checkout into `build/releases/src`, checks out
af77e1b, runs that commit's own `make signoff SIGNOFF_ARGS=--release`,
which builds and signs off release 1.0 and then release 1.1's ECO on it,
and compares both GDS files with run 18's digests in
`runs/release_gds.sha256` (timestamps zeroed). Run 20 did so once in
6,200 s: SIGNOFF PASS for both configurations (29 and 30 passed), both GDS
equal to run 18's, and the comparison failed on its bad input as it should.
The lock was not compared there, since that folder has no lock beside it,
and sign-off reported the lock check as not applicable
(`runs/20_releases.rst`).

Release 1.2's sources equal release 1.1's patched copy: commit 2a1626d
applied release 1.1's four patches, and against the copy that run 20's
`make eco1-src` wrote from af77e1b only the copy's folder in the paths of
`design.json` and the bench, and the bench notes' wording, differ. This was
the only RTL change. The specification and the interface notes describe
the clear as the chip's behaviour, with one note that release 1.0's
counters are read-only. The ID register is the same in every release, so
software tells 1.0 from later releases by writing a counter and reading it
back. Release 1.1's ECO script, patches and sign-off configuration are in
af77e1b, and the flow description (section 14) records how it was built.

## Spare cells

Each of the 86 groups holds 2 INV, 2 NAND2, 2 NOR2, an AND2, an OR2, an
XOR2, a MUX2, a drive-4 buffer and a scan flop, with 3 tie-low and 1
tie-high cells (specification, section 12.6). Every gate input is tied,
no tie drives more than 7 inputs, every gate output is open, and gates and
ties are dont_touch. The spare flop has D tied low and reset tied high, is
clocked from the ungated tree of its region's clock (77 on clk_core, 3 on
clk_adc0, 5 on clk_adc1, 1 on clk_spi) and is chained by location in its
domain's scan chain. The groups are placed right after global placement on
tiles of each floorplan region's free area (flow description, section
6.1), with one group more for the register file and SPI slave, the frame
builder and host port, and the sample capture. Every logic cell has a
complete group within 189.7 um of it in its own region (bar 200 um),
and the spares take 1.96% of the standard-cell area (bar 1% to 2%).
The spare check (own checks, section 10) holds the final database to the
list that placement writes and fails on a database with the last group
removed and on one with an input left open. `doc/spare_cells.rst` lists
every spare cell for hand-off, and the integration notes (section 6) say
how a metal-only change uses it.

Sign-off says the following of the spares (run 19, build C, repeated by
run 21). Equivalence and the RTL match pass (6 of 6 each) with the spares
in the final netlist and not in the synthesized one, and no note names
them. Structure, crossings, electrical and antennas pass with no note on
them, so no tie net is over the fanout limit. LVS matches 27 of 27 with
the spares in both the layout and the netlist, and DRC finds nothing at
them. Power counts all 1,376 spare cells, at 0.386 mW, nearly all of it in
the 86 spare flops' clock pins.

## Targets and results

Every release is held to the same targets of the specification, listed
below with the measured values of release 1.1 (run 18, af77e1b) and
release 1.2 (run 21, 4128d23). A run number refers to
`runs/runs.csv` and its record in `runs/`.

| Target | Limit | Release 1.1 (run 18) | Release 1.2 (run 21) | Source | State |
|---|---|---|---|---|---|
| Core clock, setup, every mode and corner | 9.615 ns, WNS >= 0 | +0.093 ns (functional, slow) | +0.182 ns (functional, slow) | sign-off slack | met |
| Hold, every mode and corner | WNS >= 0 | +0.051 ns (shift, fast) | +0.070 ns (functional and shift, fast) | sign-off slack | met |
| Reset recovery and removal | slack >= 0 | recovery +1.916 ns slow, removal +0.376 ns fast (functional) | recovery +1.953 ns slow, removal +0.124 ns fast (functional, spi_cs_n through the SPI clear tree); rst_n in shift mode bounded by 40 ns with +20.22 ns to spare | sign-off timing reports | met |
| Setup and hold uncertainty | 3% of period, 50 ps | in both mode SDCs | the same | sign-off sdc | met |
| Port budgets (ADC 40%, DAC 45%, host 50%, SPI 40%) | as the specification | met at every corner | met at every corner | sign-off sdc, constrained and slack | met |
| Insertion delay, clk pad to every flop and SRAM | 3.5 ns | 2.819 ns slow, 1.378 ns fast | 2.868 ns slow, 1.370 ns fast | project's clock report | met |
| Skew with SRAM internal latency | 0.6 ns | 0.410 ns slow, 0.329 ns fast | 0.521 ns slow, 0.349 ns fast | project's clock report | met (plan target 0.3 ns not reached) |
| Clock slew at register clock pins, typical corner | 150 ps | at most 60 ps | within 150 ps (28 of 28 items) | sign-off clocks | met |
| Slew, capacitance, fanout | Liberty and SDC limits | no core pin over; pads' board-facing pins held to their delay tables | the same | sign-off electrical | met |
| Hold buffers | under 10% of cell area | 4.63% | 1.34% | project's hold-buffer report | met |
| Static IR drop | 3% per rail | 0.565% (6.78 mV) | 0.57% (6.88 mV) on VDD, 0.52% on VSS | sign-off ir, fed at the supply pads | met |
| Power at 104 MHz, bench workload | none set | 102.51 mW | 103.78 mW, of which 0.39 mW in the spare cells | sign-off power | recorded |
| Fixed reference latency | all lanes, at most 4 cycles | 4 edges, every lane on one edge | unchanged RTL of the reference path | SymbiYosys proof (abc pdr), commit 9e8bd59; bit-exact bench | met |
| Throughput | at least 25.0 frame bytes per us | 25.60 | 25.60 | sign-off goals (bench workload) | met |
| Die area | at most 7,243,419 um2 | 7,243,418.6 um2 | the same outline | sign-off goals | met |
| Starting utilization | 52% | 52.3% | 52.7% (with the spare cells) | floorplan check, and CI | met |
| Size | about 32,000 cells | 37,189 logic cells (47,745 with buffers) in synthesis, and 161 ECO cells | 37,189 logic cells in synthesis (47,745 with buffers), the same netlist as release 1.1, and 1,376 spare cells in the layout | sign-off size | estimate exceeded by 16%; LANES kept at 8 (run 01) |
| Spare cells | a complete group within 200 um in every cell's region, 1% to 2% of cell area | none | 86 groups, 1,376 cells, 17,008 um2, 1.96% of 868,350 um2; every logic cell within 189.7 um of a complete group of its region | spare check | met |
| Global route overflow, router violations, antennas | 0 | router violations 0, antennas 0 | 0, 0, 0 | flow reports and sign-off antenna | met |
| DRC and LVS | clean | DRC 0 with the main rules, and 0 with the extra rules (run 17); LVS 27 of 27 | DRC 0 with the main rules; 0 with the main and extra rules on the same GDS in a run of its own (3,170 s); LVS 27 of 27 | sign-off drc and lvs; 1,125 Pad.fR markers inside the kit's bond pads and I/O cells not counted | met |
| Antennas, strict deck | none over 200 | 0 markers (run 17) | 8 markers at two gate polygons of one flop, cumulative ratio 200.7 (run 21 GDS, and build C of run 19) | `make antenna-strict` | missed (open items) |
| Signal layers | Metal1 to Metal5 | every signal and clock wire and via on Metal1 to Metal5; the 55 bond-pad pins on TopMetal2 left out | the same | project's signal-layer check | met |
| Equivalence and RTL match | proved | final netlist equal to the patched synthesis and RTL | final netlist equal to the synthesized one and to the RTL, with scan_enable and test_mode held low | sign-off equiv and rtl | met |
| Gate-level simulation | every run, both netlists | 24 of 24 | 24 of 24 | sign-off gatesim | met |
| Bench, coverage, mutants | pass, 90% lines and branches, 26 of 30 and 14 of 20 | 12 of 12 runs, 99.0% and 97.8%, 30 of 30 and 18 of 20 | 12 of 12 runs, 99.0% and 97.8%, 29 of 30 (survivor 29 in mac_lane, which a second run proved equivalent) and 18 of 20 | sign-off bench, coverage and mutants, and CI | met |
| Scan shift through every chain | every chain | 11 of 11 chains over 1,420 cycles | 11 of 11 chains over 1,438 cycles, spare flops included | scan shift simulation | met |
| Four-state reset | no unknown control output | every output known | every output known | Icarus reset run | met |

## Hand-off

Chip integration receives the items below, each built from release 1.2's
final database in `build/grackler` by `make signoff` or by its own target.
Generated views stay in the build folder. The pad list, the spare cell list
and the clock report are committed in `doc/`. Release 1.0's and 1.1's
items are built from af77e1b (`make releases` puts them in
`build/releases/src/build/grackler` and `build/releases/src/build/eco1/grackler`).

| Item | Target | Where |
|---|---|---|
| GDS with seal ring and fill | `make gds` | `grackler.gds` and `views/grackler.gds` |
| LEF abstract, bond pads on TopMetal2 | `make views` | `views/grackler.lef` |
| Liberty models, slow and fast | `make views` | `views/grackler_{slow,fast}.lib` |
| Netlist with pads, scan chains, clock tree and spare cells | `make views` | `views/grackler.v` |
| SPEF, slow and fast | `make views` | `views/grackler_{slow,fast}.spef` |
| SDC, functional and shift | `make views` | `views/grackler_{func,shift}.sdc` |
| Pad list of the 88 leads | `make pad-list` | `doc/pad_list.rst`, unchanged since release 1.0 |
| Spare cell list: group, cell, master, region, location, flop clock | `make spare-list` | `doc/spare_cells.rst` |
| Clock report: SRAM pins, lane groups and spare flops | `make clock-report-file` | `doc/clock_report.txt` |

The pad list generated from release 1.2's database equals release 1.0's
`doc/pad_list.rst` lead for lead and bond pad for bond pad, which the own
checks compare on every `make signoff`. The clock report and the spare
list were written from run 21's database, and their headers name it.
`make views-readback` reads the LEF and netlist into OpenROAD and the
models, netlist, SPEF and constraints into OpenSTA. The Grackler-ECD chip
integration notes describe each view (section 4), the pads (section 1),
the clock report (section 5) and the use of the spare cells (section 6).

## Open items and known weaknesses

Every check of `make signoff` passes, so `signoff/pending` does not exist.
One check of the project that stands outside `make signoff` fails, and is
the first item below. The other items are weaknesses or figures that moved
against release 1.1 (run 18).

- **The stricter antenna deck fails** (`make antenna-strict`, not part of
  `make signoff`): 8 markers (Ant.b on Metal4 to TopMetal2) at one gate
  pair of `u_core.lanes[7].u_lane.factor_operand_q[0]`, on run 21's GDS
  and on build C's of run 19. That flop's scan input is the next chain link
  after a lane 6 flop whose output also feeds the lane 6 macro's write data
  (`b_wdata[30]`), and the cumulative ratio is 200.7 against 200. Sign-off's
  antenna check and the kit's own deck pass. The flow puts a diode beside
  each macro input pin, but not beside the other gates on such a net; a
  diode beside every gate of a net into a macro would mend it, and was not
  built into release 1.2. Releases 1.0 and 1.1 had no marker (run 17).
- The skew is 0.521 ns at the slow corner, against 0.410 ns in release
  1.1 and the plan's target of 0.3 ns (limit 0.6 ns). Its earliest pin is
  a spare flop (spare_35_flop at 2.347 ns) and its latest the calibration
  multiplier's product register (2.868 ns). The spare flops stand alone in
  their groups, so many hang on an upper level of a leaf tree with a buffer
  of their own beside them (78 such buffers, against 22), and arrive early.
  No balance step acts on single sinks (run 19).
- Synthesis writes the assign statements of dangling adder nets in an
  order that varies between runs: run 21's netlist and that of run 19's
  build C differ in 280 such lines and in nothing else. The cell netlist,
  placement, chains and tree were equal, but from global routing on the
  two builds differ (setup +0.029 ns in build C, +0.182 ns in run 21).
  `runs/signoff.csv` comes from build C, and run 21 met it within the
  record's 2%. A rebuild repeats a release's GDS only when synthesis
  repeats its order, as it did for releases 1.0 and 1.1 in run 20.
- There are 86 spare groups, above the plan's estimate of 55 to 65, and they
  take 1.96% of the standard-cell area, near the bound of 2%. The
  narrow ADC column and spine and the rule that counts only a cell's own
  region set the count. A drop of the cell area by 2.5% would put the share
  over the bound.
- The SPI slave's extra group stands in the tables region, where the middle
  of the SPI slave's and the register file's cells falls; it is the group
  whose flop is on clk_spi.
- A read in the first cycle after a write-clear, which the interface notes
  specify (section 5.12), cannot be made through the SPI port, so the bench
  reads at the earliest SPI read instead. A slip at the tick just before an
  ADC hold, cleared in the cycle after that tick, cannot be made either,
  since the hold needs a CONTROL write of its own.
- Sign-off takes rst_n into the SPI shift logic (scheme `other`) on its
  stated reason, and its DRC and LVS treat the SRAMs, pads and bond pads as
  black boxes; antennas on the pads' inputs are not checked, for want of
  antenna areas in their LEF. A `--release` run leaves out the kit's extra
  DRC rules for a design of over 10,000 cells. On run 21's GDS they passed
  with 0 violations in a `signoff run --only drc` of their own (3,170 s),
  as on build C's GDS in run 19.
- The size is 16% above the plan's estimate of 32,000 cells, because LANES
  stays at 8 to keep the 12 SRAMs that the requirements name.
- Global placement is wirelength-driven. Timing-driven placement stopped on
  an earlier netlist with a tool assertion (no smallest triggering object
  was found); on the 1.0 netlist it ran but left clk_core 0.78 ns worse
  after placement.
- The lead numbering of the pad list (lead 1 at the north end of the west
  side, counter-clockwise) is the project's own choice, as the requirements
  give only 22 leads a side; six bond pads lie within 2.5 um of a slot
  boundary.
- Duplicated code that is not mended: `tests/formal/reference_latency.sv`
  repeats the core's wiring of the tone unit, sequencer and lanes (the
  harness needs abstract memories), `grackler_core.sv` wires the two ADC
  paths as near copies (the RTL is frozen but for release 1.1's change),
  `scripts/spare_check.tcl` repeats one loop shape over the tie and
  output pins, and `flow/region_report.tcl` still derives its own regions
  (the plan's ADC column, spine and one east region, and lane channels
  between pin edges) beside `flow/regions.tcl`, whose regions the spare
  step and check use. Moving the report onto `flow/regions.tcl` would
  change what its densities are taken over, and was left for a run of its
  own.

Mended in release 1.2 (runs 19 and 21):

- The shift repair's hold buffers: 2,176 delay cells against 46 now. Half
  held crossing D paths that no flop captures in shift mode, and half
  repeated the functional repair at a margin of 0.15 ns. Run 12's 589 was
  the tool's miscount (it resets its count when it backs an insert out),
  not a smaller repair.
- The SPI clear is a placed buffer tree of 85 loads, as the reset trees
  are, and no chain of sg13g2_buf_1.
- The routed repair checks dont_touch on the cell and its net before it
  resizes, and the gate clone takes the clock pin of the original's
  master.
- The flow's duplicated procedures (`driven_net`, `inst_centre`, `centre`)
  are one set in `flow/query.tcl`, which the flow and the own checks source.
- Release 1.1's own items (the ECO's neighbour rip-ups, its shift hold of
  0.051 ns, its generator's stricter overlap check) belong to af77e1b and
  are not part of release 1.2, whose shift hold is +0.070 ns.

## RTL freeze

The RTL is frozen at commit cc8966c; runs 10 to 16 are made from it. From
there on an RTL change needs a reason from a report, a review finding or a
failing test, written in its commit message. Release 1.1's counter clear is
the one change since, applied to the sources in commit 2a1626d with release
1.1 as its reason. The reset distribution and the SPI clear are built by
the flow (`flow/reset_tree.tcl`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with wrappers for SRAMs, clock gates and synchronizers |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `model/`, `tests/cases/` | bit-exact reference model, generated vectors and their generator, and the own checks' bad inputs |
| `tests/formal/` | proof of the 4-edge reference latency |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `flow/flow.mk`, the floorplan regions and spare groups, and the hand-off views (`flow/views.mk`) |
| `scripts/` | the project's own measurements: floorplan check, clock report, hold buffers, TopMetal2 spacing, signal layers, scan shift, four-state reset, spare check, pad list and spare list, the stricter antenna deck; the layout and congestion pictures, a GDS checksum without timestamps and its comparison with the released digests |
| `signoff/` | the sign-off configuration (`grackler.toml`) and the locked limits that it includes |
| `doc/` | specification, interface, design review, integration notes, flow, own checks, pad list, spare cell list and clock report |
| `runs/` | table of runs, run records, sign-off figures (`signoff.csv`), the released GDS digests, the layout picture and the congestion map |

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only `SIGNOFF PASS` is signed off), Yosys with read_slang, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, SymbiYosys, KLayout, Magic, Netgen,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT` with the flow platform in
`$FLOW_HOME`.

## Commands

| Command | What it does |
|---|---|
| `make test` | the landing checks, run by `.ci/run`: `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with the spare groups, `signoff run --early` on the placed database, the floorplan check's expected failure on a bad input, the floorplan check, and every own check's expected failure on its bad input (`make own-checks-bad-inputs`); 380 s on 15 cores for commit 4128d23 with an empty HOME, beside run 21 |
| `make place` | synthesis to scan-stitched placement with the spare groups |
| `make gds` | the routed, filled GDS with seal ring |
| `make views`, `make views-readback` | the hand-off views, and their read-back |
| `make signoff` | everything from a clean checkout to GDS and the views, then the whole `signoff run`, the project's own checks with the spare check, the read-back of the views, and the bad inputs of the read-back, the pad-list comparison and the spare check (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `--release` applies the release bars); 69 minutes (4,144 s) on 15 cores in run 21 |
| `make releases` | releases 1.0 and 1.1 rebuilt and signed off with `--release` from af77e1b in `build/releases`, and their GDS compared with run 18's digests; 103 minutes (6,200 s) in run 20 |
| `make antenna-strict`, `make antenna-strict-bad-input` | the kit's antenna deck in its stricter form on the GDS (about 14 minutes on one core), and its expected failure on the GDS without antenna diodes |
| `make pad-list`, `make spare-list`, `make clock-report-file` | the pad list, the spare cell list and the clock report for hand-off (`PAD_LIST=`, `SPARE_LIST_OUT=`, `CLOCK_REPORT_FILE=` and `HANDOFF_RUN=` name the output and its run) |
| `make picture`, `make congestion` | the layout picture from the GDS with the spare groups marked, and the global-route congestion map |
| `make formal` | the reference-latency proof |
| `make vectors` | regenerates the bench vectors from the model |

The test command is `make test`.
