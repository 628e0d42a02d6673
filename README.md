# Grackler-ECD

Grackler-ECD is a 16-coil, four-tone eddy-current array demodulator for tube
inspection, built in IHP SG13G2 as one flat level, `grackler`, with its
83-pad ring. It synthesizes a four-tone excitation for a board DAC,
deserializes two 8-channel ADCs at 4 MSPS per coil, demodulates every coil
at every tone in eight multiply-accumulate lanes, fits and applies a
per-coil calibration, and sends one 160-word frame per window to a host over
an 8-bit port. The core runs at 104 MHz (9.615 ns) at the slow corner.
The specification, interface notes, flow description, own checks,
integration notes and release notes are in `doc/`, the RTL in `rtl/`, the
testbench in `tb/`, the flow in `flow/` and the run records in `runs/`.

![Release 2.3 (run 46): pad ring and seal ring, the lane column of eight SRAMs in the west, the tables, calibration and frame buffer macros in the east, and the 80 spare cell groups in magenta](runs/layout.png)

## Releases

Release 2.3 is release 2.2's RTL, constraints, pinout and outline laid out
again by a flow that places the spare groups at the fewest points that
still bring every free point of each floorplan region within reach, from an
exact set cover. It has 80 spare groups in place of 86, and they take 1.90%
of the cell area against the bound of 1% to 2%. Commit ffe86b0 was built by
`make signoff` from a clean clone (run 46): sign-off gives SIGNOFF PASS
with 29 checks passed, and every own check passes and fails on its bad
inputs as expected, so release 2.3 is signed off. Sign-off with `--release`
on the same build gives SIGNOFF PASS with 30 passed, and a second build by
`make gds` from another clean clone (run 47) gave the same GDS digest.

Releases 2.0, 2.1 and 2.2 are not signed off. Release 2.2's sign-off
command passes (run 44), but its own spare check fails at 2.036% of the
cell area against 2%, so its `make signoff` fails. Main is at release 2.3's
sources; later commits change documents, records and the comments of
`scripts/spare_points.py`, which still writes the committed points. Every
earlier release is built from its own commit, and `make releases` rebuilds
releases 1.0, 1.1, 1.3 and 1.4 and compares their GDS with the digests in
`runs/release_gds.sha256`. The release notes (`doc/releases.rst`) give each
release's change, sign-off runs, hand-off and the weaknesses in full. The
figures below come from commit ffe86b0 (run 46) unless a column says
otherwise.

| Release | Commit | Change | Signed off | How to build it |
|---|---|---|---|---|
| 1.0 | a58d92e | first release | run 16 | `make releases-1.1` (from af77e1b) |
| 1.1 | af77e1b | a write to a slip, drop or frame counter clears it (ECO on 1.0) | run 18 | `make releases-1.1` |
| 1.2 | 4128d23 | 1.1's function from synthesis with 86 spare cell groups | run 21 | not exactly: its synthesis order varies (release notes, section 4) |
| 1.3 | 14476e0 | 1.2's function by a flow that repeats its layout exactly | runs 26, 27 | `make releases-1.4` (from 2443f2a) |
| 1.4 | 2443f2a | CONTROL bit 5 selects offset binary on dac_data (ECO on 1.3's spare cells) | runs 29, 30 | `make releases-1.4` |
| 2.0 | ea76a70 | 1.4's function at lower power, from synthesis | not signed off (runs 35, 36) | `make signoff` at ea76a70 |
| 2.1 | 183cf6d | 2.0 with the readout restart and the scale shift at a transfer mended, the DAC relation after a restart timed | not signed off (run 38) | `make signoff` at 183cf6d |
| 2.2 | 2b70339 | 2.1 laid out again with a clock tree that meets the slew limits at every pin and antenna diodes within a 10% margin | not signed off (run 44: sign-off passes, the own spare check fails at 2.036%) | `make signoff` at 2b70339 |
| 2.3 | ffe86b0 | 2.2 laid out again with 80 spare groups from an exact cover of each region | run 46, also with `--release` | `make signoff` at ffe86b0 or main |

`make releases` runs `releases-1.1` and `releases-1.4`; each clones the
checkout, runs the release commit's own `make signoff
SIGNOFF_ARGS=--release` with an empty HOME, and compares both GDS files
(run 30 for 1.3 and 1.4, 9,292 s; run 20 for 1.0 and 1.1, 6,200 s). Its
recipe did not change for releases 2.0 to 2.3, so it was not run again.

## Targets and results

The targets of the specification are listed with the values of releases
2.1, 2.2 and 2.3. A run number refers to `runs/runs.csv` and its record in
`runs/`. Runs 46 and 44 are `make signoff SIGNOFF_ARGS=--record` of
ffe86b0 and 2b70339 from a clean checkout, and run 38 `make signoff` of
183cf6d with sign-off run again on its build once `tb/pending` named each
open item. Power is measured over the bench workload's steady window,
which the locked limits set. The state is release 2.3's.

| Target | Limit | Release 2.1 (run 38) | Release 2.2 (run 44) | Release 2.3 (run 46) | Source | State |
|---|---|---|---|---|---|---|
| Core clock, setup, every mode and corner | 9.615 ns, WNS >= 0 | +0.258 ns | +0.277 ns (functional, slow) | +0.072 ns (functional, slow) | sign-off slack | met |
| Hold and removal, every mode and corner | WNS >= 0 | hold +0.061 ns, removal +0.147 ns | hold +0.078 ns, removal +0.208 ns (fast) | hold +0.080 ns, removal +0.218 ns (fast) | sign-off slack | met |
| Port budgets (ADC 40%, DAC 45%, host 50%, SPI 40%) | as specified | met, DAC at four cycles with +0.479 ns (slow) | met at every corner, DAC at four cycles, worst output setup +0.364 ns at dac_data[8] (slow) | met at every corner, DAC at four cycles, worst output setup +0.482 ns at dac_data[8] (slow) | sign-off sdc, constrained, slack | met |
| Insertion delay, clk pad to every flop and SRAM | 3.5 ns | 2.934 ns | 2.826 ns slow, 1.289 ns fast | 2.844 ns slow, 1.280 ns fast | own clock report | met |
| Skew with SRAM internal latency | 0.6 ns | 0.573 ns | 0.439 ns slow, 0.198 ns fast | 0.499 ns slow, 0.207 ns fast | own clock report | met |
| Port clock skew (port registers of each clock) | 0.5 ns | met | 0.433 ns at clk_adc1 (slow) | 0.438 ns at clk_adc1 (slow) | sign-off clocks | met |
| Clock slew at register clock pins, typical | 150 ps | 219.26 ps (7 pins) | 130.99 ps (calibration multiplier flop) | 122.82 ps (calibration multiplier flop) | sign-off clocks | met |
| Clock-path slew, every tree pin, corner and mode | 0.25 ns (SDC) | 0.376 ns slow (24 pins) | 0.228 ns slow at the spi_sclk pad output, 0.162 ns typical; no pin over in either mode | 0.229 ns slow at the spi_sclk pad output, 0.158 ns typical; no pin over in either mode | own clock slew check | met |
| Slew, capacitance, fanout | Liberty and SDC limits | 19 of 19 | 19 of 19 | 19 of 19 | sign-off electrical | met |
| Hold buffers | under 10% of cell area | 2.20% | 1.33% | 1.24% | own hold-buffer report | met |
| Static IR drop | 3% per rail | 0.41% | 0.39% | 0.39% | sign-off ir | met |
| Power, steady window | at most 95 mW | 79.255 mW (92.85 mW with the macros' joint enable states) | 78.857 mW | 78.866 mW | sign-off power | met |
| Core logic power, steady window | at most 35 mW | 33.321 mW | 32.923 mW | 32.935 mW | sign-off power | met |
| Fixed reference latency | at most 4 cycles | proved | proved on 183cf6d's RTL, which release 2.2 keeps (`make formal`, 6.5 min) | proved on 183cf6d's RTL, which release 2.3 keeps (`make formal`, 6.5 min) | `make formal`, bit-exact bench | met |
| DAC relation after a restart | timed and met | four cycles proved shortest and met | four cycles proved shortest (`make dac-relation`) and met at every corner | four cycles proved shortest (`make dac-relation`) and met at every corner | proof, sign-off slack | met |
| Gating equivalence with release 1.4 | proved | 10 of 10 units (calibration engine with undefined values 0) | the same RTL and proof as release 2.1 | the same RTL and proof as release 2.1 | `make equivalence` | met with one assumption |
| Throughput | 25.0 frame bytes per us | 25.60 | 25.60 | 25.60 | sign-off goals | met |
| Die area | at most 7,243,419 um2 | 7,243,418.6 um2 | 7,243,418.6 um2 | 7,243,418.6 um2 | sign-off goals | met |
| Size | about 32,000 cells | 34,007 logic cells | 34,007 logic cells | 34,007 logic cells | sign-off size | 6% over |
| Spare cells | within 200 um, 1% to 2% of cell area | 2.020% | 2.036% | 80 groups, 1.90% | own spare check | met |
| Router violations, antennas | 0 | 0, 0 | 0, 0 | 0, 0 | sign-off routing, antenna | met |
| DRC and LVS | clean | 0 with the main and extra rules, 27 of 27 | 0 with the main and extra rules (863 rules and density), 27 of 27 | 0 with the main and extra rules (863 rules and density), 27 of 27 | sign-off drc, lvs | met |
| Antennas, strict deck | none over 200 | 10 markers at one gate input, ratio 200.54 | 0 markers | 0 markers | own strict deck | met |
| Signal layers | Metal1 to Metal5 | none on Metal1, none above Metal5 | none on Metal1, none above Metal5 | none on Metal1, none above Metal5 | own signal-layer check | met |
| Equivalence and RTL match | proved | 6 of 6, 7 of 7 | 6 of 6, 7 of 7 | 6 of 6, 7 of 7 | sign-off equiv, rtl | met |
| Gate-level simulation | every run | 24 of 24 | 24 of 24 | 24 of 24 | sign-off gatesim | met |
| Bench, coverage, mutants | 90% lines, branches; 26 of 30, 14 of 20 | 12 of 12 and 2 extra runs, 99.22%, 98.00%, 30 of 30, 19 of 20 (27 and 18 by the locked bench alone) | 12 of 12 and 2 extra runs, 99.22%, 98.00%, 30 of 30, 19 of 20 (27 and 18, 98.83% and 97.54% by the locked bench alone at `--release`) | 12 of 12 and 2 extra runs, 99.22%, 98.00%, 30 of 30, 19 of 20 (27 and 18, 98.83% and 97.54% by the locked bench alone at `--release`) | sign-off bench, coverage, mutants | met |
| Scan shift, four-state reset | every chain, no unknown output | 11 of 11, known | 11 of 11, known | 11 of 11, known | own scan and reset runs | met |
| Pad list | equal to release 1.0's | equal | equal | equal | own pad-list comparison | met |
| Exact rebuild | equal GDS | 9618367c...6060499c in both builds | d2f7464c...d3cf6f in both builds (runs 44 and 45) | f0cd6bac...529d7f in both builds (runs 46 and 47) | `scripts/gds_digest.py` | met |

## Commands

| Command | What it does |
|---|---|
| `make test` | the landing checks that `.ci/run` runs: front checks, the gating equivalence proof and its bad inputs, the DAC relation proof and its bad input, the flow through global placement with the spare groups, `signoff run --early`, the floorplan check, and every own check on its bad input; `.ci/run` passed in 404 s on 15 cores for commit da928a6 in a clean clone with an empty HOME |
| `make place`, `make gds`, `make views` | the design to placement, to the routed GDS with seal ring and fill, and the hand-off views |
| `make signoff` | the design from a clean checkout to GDS and views, then `signoff run signoff/grackler.toml`, the own checks and their bad inputs, and the strict antenna deck |
| `make equivalence`, `make equivalence-bad-inputs` | each unit with new clock gates proved equal to its release 1.4 module, and the proof shown failing on two bad inputs |
| `make releases`, `make releases-1.1`, `make releases-1.4` | the releases rebuilt from their commits and their GDS digests compared (section 2 of the release notes) |
| `make power-breakdown` | the power tables of a sign-off power run and its database by kind, unit, clock level and register group (run 36) |
| `make picture`, `make congestion` | the layout picture with the spare groups, and the global-route congestion map |
| `make pad-list`, `make spare-list`, `make clock-report-file` | the hand-off lists and clock report |
| `make spare-points` | the spare group points of `flow/spare_points.tcl`, derived again from the last placement's free area once the floorplan has changed (SCIP, about 6 minutes) |
| `make formal`, `make dac-relation`, `make vectors` | the reference-latency proof with the DAC relation proof, the DAC relation proof alone with its bad input (a bound of five cycles, which must fail), and the bench vectors from the model |

The test command is `make test`.

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only `SIGNOFF PASS` is signed off), Yosys with read_slang, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, SymbiYosys with z3, KLayout, Magic,
Netgen, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT` with the flow
platform in `$FLOW_HOME`. `make spare-points` alone also needs NumPy and
SCIP (`/opt/or-tools/bin/scip`), and no other target calls it.

## Open items

Release 2.3 is signed off, as is every release before release 2.0.
Releases 2.0, 2.1 and 2.2 are not signed off. The items below are open or
weak. `tb/pending` holds one row of the project's own, the assumption of
the calibration engine's equivalence proof, and the release notes (section
12) give each item in full, with the weaknesses of the earlier releases.

- Setup slack at the slow corner is +0.072 ns (run 46), on the calibration engine path from u_cal.input_select[1] to u_cal.width[5], which had +0.277 ns on release 2.2's placement.
- The spi_sclk pad output is the clock tree's worst pin, at 0.229 ns against 0.25 ns at the slow corner; its root buffer stands beside the lane 0 macro, about 330 um of wire from the pad.
- The ADC 1 port registers spread to 0.438 ns against the port skew limit of 0.5 ns (run 46). Placement puts some of them about 1 mm from the rest of their tree, and a repeater on that branch took them over the limit in run 40.
- The gated trees are still balanced on the placement's wire estimate; the skew is 0.499 ns against 0.6 ns (run 46).
- The spare group points are committed, and must be derived again with `make spare-points` (SCIP, about 6 minutes) once the floorplan changes. The cover minimizes the number of groups only, so some stand close together, two of the tables region's 60 um apart.
- The removal repair has not been seen to act on a full build; removal met without it in runs 37, 38, 44 and 46.
- The runs that show the readout restart and scale shift faults stand in an extra bench, because the locked bench already has the twelve runs that sign-off allows; sign-off runs them in coverage and mutants only, and not at a release.
- The timer counts too few macro accesses once REN and WEN are parts of MEN (13.59 mW in release 2.1, whose power breakdown gave 92.85 mW); the breakdown was not run on releases 2.2 and 2.3.
- The calibration engine's equivalence proof needs undefined values taken as 0; with free values it does not finish.
- The `--release` run leaves out the kit's extra DRC rules for a design of this size; they passed on the same GDS in run 46's `make signoff`.
- Only the bench's `chip_reset` run is made for a random start, and a read in the first cycle after a write-clear cannot be made through the SPI port.
- Sign-off treats SRAMs, pads and bond pads as black boxes; pad input antennas are not checked.
- Global placement is wirelength-driven; timing-driven placement failed or lost 0.78 ns.
- Duplicated code remains in the reference-latency harness, the ADC paths of the core and the spare check.
