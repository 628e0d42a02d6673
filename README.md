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

![Release 1.4 (run 29): pad ring and seal ring, the lane column of eight SRAMs in the west, the tables, calibration and frame buffer macros in the east, and the 86 spare cell groups in magenta](runs/layout.png)

## Releases

Five releases are signed off, each at its own commit, and `make releases`
rebuilds the ones that can be rebuilt in a folder of their own and compares
their GDS with the digests in `runs/release_gds.sha256`. Main's sources hold
release 1.4's function for the next base revision (commit 253a926), and
the signed-off layouts are built from the releases' commits, never from
main. The release notes (`doc/releases.rst`) give each release's change,
sign-off runs, hand-off and the weaknesses in full.

| Release | Commit | Change | Signed off | How to build it |
|---|---|---|---|---|
| 1.0 | a58d92e | first release | run 16 | `make releases-1.1` (from af77e1b) |
| 1.1 | af77e1b | a write to a slip, drop or frame counter clears it (ECO on 1.0) | run 18 | `make releases-1.1` |
| 1.2 | 4128d23 | 1.1's function from synthesis with 86 spare cell groups | run 21 | not exactly: its synthesis order varies (release notes, section 4) |
| 1.3 | 14476e0 | 1.2's function by a flow that repeats its layout exactly | runs 26, 27 | `make releases-1.4` (from 2443f2a) |
| 1.4 | 2443f2a | CONTROL bit 5 selects offset binary on dac_data (ECO on 1.3's spare cells) | runs 29, 30 | `make releases-1.4` |

`make releases` runs both parts (`make -j2 releases` side by side); each
clones the checkout, runs the release commit's own `make signoff
SIGNOFF_ARGS=--release` with an empty HOME, and compares both GDS files.
Run 30 ran `make releases-1.4` once from a clean checkout of b495c4a in
9,292 s: SIGNOFF PASS for release 1.3 (29 passed) and release 1.4 (30
passed), the lock not applicable outside the checkout, both digests equal
to the committed ones, and the comparison failed on its bad input. Run 20
did the same for releases 1.0 and 1.1 in 6,200 s.

## Targets and results

The targets of the specification and the bars of release 1.4's metal-only
change are listed with release 1.4's values. A run number refers to
`runs/runs.csv` and its record in `runs/`; run 29 is `make signoff
SIGNOFF_ARGS=--release` of 2443f2a, and figures that the ECO cannot change
come from release 1.3's run 26.

| Target | Limit | Release 1.4 | Run | Source | State |
|---|---|---|---|---|---|
| Core clock, setup, every mode and corner | 9.615 ns, WNS >= 0 | +0.287 ns (functional, slow) | 29 | sign-off slack | met |
| Hold, every mode and corner | WNS >= 0 | +0.083 ns (fast) | 29 | sign-off slack | met |
| Changed endpoints of the ECO | slack >= 0 | setup +1.822 ns at dac_data_q[13] (slow), hold +0.258 ns | 29 | `eco2-slack` of 2443f2a | met |
| Reset recovery and removal | slack >= 0 | +1.941 ns slow, +0.195 ns fast | 26 | sign-off timing reports | met |
| Setup and hold uncertainty | 3% of period, 50 ps | in both mode SDCs | 29 | sign-off sdc | met |
| Port budgets (ADC 40%, DAC 45%, host 50%, SPI 40%) | as specified | met at every corner | 29 | sign-off sdc, constrained, slack | met |
| Insertion delay, clk pad to every flop and SRAM | 3.5 ns | 2.719 ns slow, 1.262 ns fast | 29 | own clock report | met |
| Skew with SRAM internal latency | 0.6 ns | 0.396 ns slow, 0.242 ns fast | 29 | own clock report | met (plan 0.3 ns not reached) |
| Clock slew at register clock pins, typical | 150 ps | 137 ps (spare_31_flop) | 29 | sign-off clocks | met |
| Slew, capacitance, fanout | Liberty and SDC limits | 19 of 19 items | 29 | sign-off electrical | met |
| Hold buffers | under 10% of cell area | 0.77% | 29 | own hold-buffer report | met |
| Static IR drop | 3% per rail | 0.58% (6.92 mV) VDD, 0.53% VSS | 29 | sign-off ir | met |
| Power at 104 MHz, bench workload | none set | 104.16 mW (by kind and unit in run 31) | 29 | sign-off power | recorded |
| Fixed reference latency | at most 4 cycles | proved | 9e8bd59 | SymbiYosys proof, bit-exact bench | met |
| Throughput | 25.0 frame bytes per us | 25.60 | 29 | sign-off goals | met |
| Die area | at most 7,243,419 um2 | 7,243,418.6 um2 | 29 | sign-off goals | met |
| Starting utilization | 52% | 52.7% | 26 | own floorplan check | met |
| Size | about 32,000 cells | 37,143 logic cells, 47,739 with buffers, 1,376 spare cells | 29 | sign-off size | 16% over (LANES kept at 8) |
| Spare cells | group within 200 um, 1% to 2% of cell area | 189.7 um, 1.94%, 7 cells in use | 29 | own spare check | met |
| Cells added, removed, moved, resized by the ECO | 0 each | 0, 0, 0, 0 | 29 | sign-off frozen, goals | met |
| Nets rerouted by the ECO | at most 20 | 20 | 29 | sign-off frozen, goals | met |
| Layers, placement, ports, pins, outline, clock tree | unchanged from 1.3 | 11 of 11 unchanged | 29 | sign-off frozen | met |
| Router violations, antennas | 0 | 0, 0 | 29 | sign-off routing, antenna | met |
| DRC and LVS | clean | DRC 0 (main rules), LVS 27 of 27; extra rules 0 on the same digest | 29, 28 | sign-off drc, lvs | met |
| Antennas, strict deck | none over 200 | 0 markers (480 without diodes) | 29 | own strict deck | met |
| Signal layers | Metal1 to Metal5 | 3.8 um on Metal1, none above Metal5 | 29 | own signal-layer check | met |
| Equivalence and RTL match | proved | 6 of 6 each | 29 | sign-off equiv, rtl | met |
| Gate-level simulation | every run | 24 of 24 | 29 | sign-off gatesim | met |
| Bench, coverage, mutants | 90% lines, branches; 26 of 30, 14 of 20 | 12 of 12, 99.05%, 97.76%, 29 of 30, 18 of 20 | 29 | sign-off bench, coverage, mutants | met |
| Scan shift, four-state reset | every chain, no unknown output | 11 of 11 chains, every output known | 29 | own scan and reset runs | met |
| Pad list | equal to release 1.0's | equal | 29 | own pad-list comparison | met |
| Exact rebuild | equal GDS | 3d877611...f170ccd in runs 28, 29, 30 | 30 | `scripts/gds_digest.py` | met |

## Commands

| Command | What it does |
|---|---|
| `make test` | the landing checks that `.ci/run` runs: front checks of main's sources, the flow through global placement with the spare groups, `signoff run --early`, the floorplan check, and every own check on its bad input; 672 s on 15 cores for commit b11053a in a clean clone with an empty HOME |
| `make place`, `make gds`, `make views` | main's design to placement, to the routed GDS with seal ring and fill, and the hand-off views |
| `make signoff` | main's design from a clean checkout to GDS and views, then `signoff run signoff/grackler.toml`, the own checks and their bad inputs, and the strict antenna deck |
| `make releases`, `make releases-1.1`, `make releases-1.4` | the releases rebuilt from their commits and their GDS digests compared (section 2 of the release notes) |
| `make power-breakdown` | the power tables of run 31 from a sign-off power run and its database |
| `make picture`, `make congestion` | the layout picture with the spare groups, and the global-route congestion map |
| `make pad-list`, `make spare-list`, `make clock-report-file` | the hand-off lists and clock report |
| `make formal`, `make vectors` | the reference-latency proof, and the bench vectors from the model |

The test command is `make test`.

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only `SIGNOFF PASS` is signed off), Yosys with read_slang, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, SymbiYosys, KLayout, Magic, Netgen,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT` with the flow platform in
`$FLOW_HOME`.

## Open items

Nothing is open at sign-off for any release, and `signoff/pending` does not
exist. The items below are the weaknesses and checks not made; the release
notes (section 8) give each in full.

- Main's sources with release 1.4's function have been through synthesis, the front checks and placement, not through routing and sign-off.
- The power recovery (release 2.0) is not started; run 31 gives the breakdown and the measures.
- The kit's extra DRC rules were not run on the GDS of runs 29 and 30; they passed on an equal GDS in run 28.
- Release 1.4 has 3.8 um of signal wire on Metal1; its ECO routing always fails its first round at a reset pin.
- Databases after the routed repair are not byte-equal between builds; their GDS digests are.
- Skew is 0.396 ns against the plan's 0.3 ns; the worst clock slew (137 ps) is at a spare flop.
- The 86 spare groups take 1.94% of the cell area, near the bound of 2%.
- Cell area and power are up on release 1.2 (antenna diodes, setup repair at global route).
- Only the bench's `chip_reset` run is made for a random start.
- A read in the first cycle after a write-clear cannot be made through the SPI port.
- Sign-off treats SRAMs, pads and bond pads as black boxes; pad input antennas are not checked.
- The size is 16% above the 32,000-cell estimate, since LANES stays at 8.
- Global placement is wirelength-driven; timing-driven placement failed or lost 0.78 ns.
- The lead numbering of the pad list is the project's own choice.
- Duplicated code remains in the formal harness, the ADC paths of the core and the spare check.
