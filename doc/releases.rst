..
   =============================================================================
   releases.rst               Grackler-ECD releases and their records
   =============================================================================

==========================
Grackler-ECD release notes
==========================

1. Releases
===========

Grackler-ECD has six signed-off releases: 1.0 to 1.4 and 2.3. Releases
1.0, 1.2 and 1.3 were implemented from synthesis, and releases 1.1 and 1.4
are metal-only changes on the layout of 1.0 and 1.3. Release 2.0, a
lower-power implementation of release 1.4's function, was built but not
signed off (section 8), and so was release 2.1, release 2.0 with two faults
in the frames mended and the DAC relation after a restart timed (section
9). Release 2.2 is release 2.1 laid out again with its clock tree and
antenna misses mended. Its sign-off command passes, but its own spare check
fails on the spare share, so it is not signed off (section 10). Release 2.3
is release 2.2 laid out again with the spare groups placed by an exact
cover of each region, and is signed off (section 11). Each release is built
from its own commit, and its GDS is held to the digest in
``runs/release_gds.sha256``, which ``scripts/gds_digest.py`` computes with
the record timestamps zeroed.

The releases are listed below with the runs that signed them off.

=======  =======  =================================================  ==============  ==================
Release  Commit   Change                                             Sign-off        GDS digest
=======  =======  =================================================  ==============  ==================
1.0      a58d92e  first release                                      run 16          570bca6b...706401
1.1      af77e1b  a register write of any value to SLIP_COUNT0,      run 18          49423eb9...1de7ce
                  SLIP_COUNT1, DROP_COUNT or FRAME_COUNT clears
                  that counter, by an ECO on release 1.0's layout
1.2      4128d23  release 1.1's function from synthesis, with 86     run 21          3368cf6b...7aebf93
                  spare cell groups, and release 1.0's weaknesses
                  mended
1.3      14476e0  release 1.2's function, sources, pinout, outline   runs 26 and 27  b61b9753...a922703a
                  and spare plan, by a flow that repeats its layout
                  exactly, with antenna diodes at macro nets and
                  setup repair at global route
1.4      2443f2a  CONTROL bit 5 selects offset binary on dac_data,   runs 28 and 29  3d877611...f170ccd
                  by an ECO on release 1.3's spare cells
2.0      ea76a70  release 1.4's function at lower power, from        not signed off  8a89b387...f00a6ddd
                  synthesis (section 8)                              (run 35)        (run 35, not a
                                                                                     release)
2.1      183cf6d  release 2.0 with the readout restart and the       not signed off  9618367c...6060499c
                  scale shift at a transfer mended and the DAC       (run 38)        (run 38, not a
                  relation after a restart timed (section 9)                         release)
2.2      2b70339  release 2.1 laid out again with a clock tree       not signed off  d2f7464c...d3cf6f
                  that meets the slew limits at every pin and        (run 44, spare
                  antenna diodes within a 10% margin (section 10)    share)
2.3      ffe86b0  release 2.2 laid out again with 80 spare groups    run 46          f0cd6bac...529d7f
                  from an exact cover of each region (section 11)
=======  =======  =================================================  ==============  ==================

2. Building a release
=====================

``make releases`` rebuilds the releases from their commits in two parts,
which can be run alone or side by side with ``make -j2``. Each part clones
the checkout into a folder of its own, checks out the commit, runs that
commit's ``make signoff SIGNOFF_ARGS=--release`` with an empty HOME, and
compares both GDS files that it built with the committed digests. The
folder has no lock beside it, so sign-off reports its lock check there as
not applicable.

The two parts are listed below.

================  =======  ======================  ================================================
Target            Commit   Folder                  Result
================  =======  ======================  ================================================
releases-1.1      af77e1b  build/releases          release 1.0 in ``src/build/grackler`` and
                                                   release 1.1 in ``src/build/eco1/grackler``;
                                                   103 minutes in run 20
releases-1.4      2443f2a  build/releases_1_4      release 1.3 in ``src/build/grackler`` and
                                                   release 1.4 in ``src/build/eco2/grackler``;
                                                   155 minutes in run 30
================  =======  ======================  ================================================

Release 1.2's layout cannot be rebuilt exactly from its commit (section
4). A checkout of a release commit also builds that release alone with
``make signoff``.

Main's sources are release 2.3's (section 11), which builds with ``make
signoff``; ``make releases`` does not rebuild it. Releases 2.0, 2.1 and 2.2
build from their own commits ea76a70, 183cf6d and 2b70339. The pad list,
spare list and clock report in ``doc/`` are written from run 46's database
of commit ffe86b0, and release 1.4's hand-off stays with its commit
(section 6.3).

3. Releases 1.0 and 1.1
=======================

Release 1.0 was signed off in run 16 from the RTL frozen at commit
cc8966c. Release 1.1 added the counter clear by an ECO on run 16's
database (run 17), signed off in run 18 with release 1.0 rebuilt beside
it. Commit 2a1626d then applied release 1.1's four patches to the
sources, the only RTL change after the freeze before release 1.4, and
release 1.1's ECO left main with commit 3fe3330. The flow description
(section 14) records how release 1.1 was built.

Run 20 ran ``make releases`` once in 6,200 s. Both configurations gave
SIGNOFF PASS (29 and 30 passed), both GDS files equalled run 18's, and
the comparison failed on its bad input as it should
(``runs/20_releases.rst``).

The ID register is the same in every release, so software tells release
1.0 from later releases by writing a counter and reading it back.

4. Release 1.2
==============

Release 1.2 is signed off as run 21 built it, and its layout cannot be
rebuilt from its commit. Run 21 and build C of run 19 built it from equal
sources, and their synthesized netlists differed only in the order of
about 280 assign statements of aliased adder nets. From global routing on
their layouts differed, with a setup slack of +0.182 ns in run 21 against
+0.029 ns in build C. Four synthesis runs of release 1.2's sources gave
four different orders (run 22), because Yosys's splitnets pass adds the
wires that it splits in the order of their heap addresses, which varies
from run to run even with address randomization off.

Commit ff5add6 makes synthesis sort that block of assign statements. Two
builds of ff5add6 in folders of different names gave equal databases at
every stage and run 21's GDS digest, so run 21's order led to the same
layout as the sorted one. Release 1.3 carries that flow.

5. Release 1.3
==============

5.1 Sign-off
------------

Runs 26 and 27 are two complete ``make signoff SIGNOFF_ARGS=--release``
runs of 14476e0, each from a fresh clone in a folder of its own with a
different name, an empty build folder and an empty HOME, side by side at
the flow's pinned thread counts. Each built release 1.3 from its RTL to
the GDS with seal ring and fill and its views, ran sign-off with the
release bars, the own checks with the spare check, the read-back of the
views and its bad inputs, the pad-list comparison and the stricter antenna
deck. Both gave SIGNOFF PASS with 30 checks passed, nothing open, the lock
compared and the record 19 of 19 within 2% of ``runs/signoff.csv``, and
exited 0 (7,761 s and 7,741 s). Every own check passed and each bad input
failed as it should. The stricter antenna deck found no marker on either
GDS and 480 on the GDS without its diodes. Both GDS files have the digest
b61b9753...a922703a, and the sign-off figures of the two runs are equal
but for the bench's wall time (``runs/26_release_1_3.rst``, and runs 22 to
25 for the exact rebuild and the mends).

5.2 Spare cells
---------------

Each of the 86 groups holds 2 INV, 2 NAND2, 2 NOR2, an AND2, an OR2, an
XOR2, a MUX2, a drive-4 buffer and a scan flop, with 3 tie-low and 1
tie-high cells (specification, section 12.6). Every gate input is tied, no
tie drives more than 7 inputs, every gate output is open, and gates and
ties are dont_touch. The spare flop has D tied low and reset tied high, is
clocked from a leaf of the ungated tree of its region's clock like the
design's flops (77 on clk_core, 3 on clk_adc0, 5 on clk_adc1, 1 on
clk_spi), and is chained by location in its domain's scan chain. The
groups are placed right after global placement on tiles of each floorplan
region's free area (flow description, section 6.1), with one group more
for the register file and SPI slave, the frame builder and host port, and
the sample capture. Every logic cell has a complete group within 189.7 um
of it in its own region (bar 200 um), and the spares take 1.94% of the
standard-cell area (bar 1% to 2%) in run 26. The spare check (own checks,
section 10) holds the final database to the list that placement writes.

Equivalence and the RTL match pass with the spares in the final netlist
and not in the synthesized one, and LVS matches 27 of 27 with the spares
in both the layout and the netlist. In run 21, power counted the 1,376
spare cells at 0.39 mW, nearly all of it in the 86 spare flops' clock
pins. In release 1.3 the clk_core spare flops arrive between 2.374 and
2.626 ns at the slow corner, inside the spread of the design's flops.

5.3 Results
-----------

Release 1.3's results are listed below against release 1.2's, from run 26
(14476e0) and run 21 (4128d23). Run 27 gave release 1.3's sign-off figures
again.

=====================================  ==============================  ==============================
Target                                 Release 1.2 (run 21)            Release 1.3 (run 26)
=====================================  ==============================  ==============================
Setup WNS, every mode and corner       +0.182 ns (functional, slow)    +0.287 ns (functional, slow)
Hold WNS, every mode and corner        +0.070 ns (fast)                +0.083 ns (fast)
Recovery and removal                   +1.953 ns slow, +0.124 ns fast  +1.941 ns slow, +0.195 ns fast
Insertion delay                        2.868 ns slow, 1.370 ns fast    2.719 ns slow, 1.262 ns fast
Skew with SRAM internal latency        0.521 ns slow, 0.349 ns fast    0.396 ns slow, 0.242 ns fast
Clock slew, typical corner             within 150 ps                   137 ps (spare_31_flop)
Hold buffers                           1.34% of cell area              0.77% of cell area
Static IR drop, VDD and VSS            0.57% and 0.52%                 0.58% and 0.53%
Power, bench workload                  103.78 mW                       104.15 mW
Cell area                              868,350 um2                     874,534 um2
Spare cells                            1.96%, farthest 189.7 um        1.94%, farthest 189.7 um
Stricter antenna deck                  8 markers, ratio 200.7          0 markers
DRC with the kit's extra rules         0, in a run of its own          0, in a run of its own (5,045 s)
Exact rebuild                          not met (run 21 and run 19)     equal digests in runs 26 and 27
=====================================  ==============================  ==============================

5.4 Mends
---------

Release 1.3 mended the weaknesses listed below against release 1.2.

* Synthesis writes its netlist in one order, and two clean builds gave
  equal GDS digests.
* The stricter antenna deck finds nothing, because every input pin on a
  net that touches a macro pin has its own diode, placed before global
  routing.
* No spare flop is the earliest or the latest clock pin, and the skew
  fell from 0.521 ns to 0.396 ns at the slow corner. The calibration clock
  gate is split into four gates of at most 300 flops.
* ``flow/region_report.tcl`` takes its regions from ``flow/regions.tcl``.
* Generated files and run records name paths relative to the checkout or
  the build folder.
* The setup repair at global route sees the 25% more capacitance that
  long nets extract to, so detailed routing no longer leaves setup misses
  that the routed repair cannot mend (runs 24 and 25).

6. Release 1.4
==============

6.1 Change
----------

CONTROL bit 5 (dac_offset_binary, read and write, reset 0 by rst_n only)
inverts bit 13 of every value that dac_data takes, from the DAC register's
next load on (specification, section 6.2, and the interface notes).
Software tells release 1.4 from 1.3 by writing CONTROL bit 5 and reading
it back, since the ID register is the same. At 2443f2a, main's RTL, bench,
model and flow stayed release 1.3's, and the change was a set of patches
in ``eco/`` that make applied to a copy of the sources, synthesized by
release 1.3's script as the reference for equivalence. ``eco/eco2.tcl``
built the bit on release 1.3's final database from seven spare cells (a
flop, a MUX2 and a buffer of group 58, a NAND2 and an AND2 of group 59,
an AND2 and an XOR2 of group 63), with no cell added, removed, moved or
resized, and routed only the 20 nets whose pins change, every other wire
held (flow description, section 15).

6.2 Sign-off
------------

Run 29 is one ``make signoff SIGNOFF_ARGS=--release`` of 2443f2a from a
fresh clone with an empty build folder and an empty HOME, which exited 0
after 8,690 s on 15 cores. It rebuilt release 1.3, whose GDS had the
committed digest, ran the ECO on it, and gave SIGNOFF PASS for
``grackler`` (30 passed) and ``grackler_eco2`` (31 passed: frozen 11 of
11, goals 7 of 7 with 0 cells added, removed, moved or resized and 20 nets
rerouted against the bound of 20, equivalence, RTL match, gate-level
simulation, DRC and LVS 27 of 27, the lock compared and the record 19 of
19). Every own check passed on both final databases, the stricter antenna
deck found no marker on either GDS, and every bad input failed as it
should. The ECO's GDS digest equals run 28's (``runs/29_release_1_4.rst``
and ``runs/28_eco2.rst``). ``runs/eco2.png`` draws the change against
release 1.3's GDS, made by ``make eco2-picture`` of commit 1995350.

Run 30 ran ``make releases-1.4`` once from a clean checkout of commit
b495c4a, which adds it, in 9,292 s. It gave SIGNOFF PASS for release 1.3
(29 passed) and release 1.4 (30 passed), with the lock not applicable in a
folder without it, both GDS digests equal to the committed ones, the
comparison failing on its bad input, and hand-off files and a power
instance table equal to run 29's (``runs/30_releases_1_4.rst``).

6.3 Hand-off
------------

Chip integration receives the items below for release 1.4. They are built
from the ECO's final database by 2443f2a's ``make signoff``, which
``make releases-1.4`` runs, or by the target named in a checkout of
2443f2a, and stay in ``build/releases_1_4/src/build/eco2/grackler``. The
pad list, the spare cell list and the clock report are committed in
``doc/``, written by 2443f2a's ``make eco2-handoff`` from run 29's
database, whose run their headers name.

======================================================  =================  ===================================
Item                                                    Target             File in the ECO's build folder
======================================================  =================  ===================================
GDS with seal ring and fill                             make eco2-gds      ``grackler.gds``
LEF abstract, bond pads on TopMetal2                    make eco2-views    ``views/grackler.lef``
Liberty models, slow and fast                           make eco2-views    ``views/grackler_{slow,fast}.lib``
Netlist with pads, scan chains, clock tree and spares   make eco2-views    ``views/grackler.v``
SPEF, slow and fast                                     make eco2-views    ``views/grackler_{slow,fast}.spef``
SDC, functional and shift                               make eco2-views    ``views/grackler_{func,shift}.sdc``
Pad list of the 88 leads                                make eco2-handoff  ``handoff/pad_list.rst``
Spare cell list, with the cells in use and their nets   make eco2-handoff  ``handoff/spare_cells.rst``
Clock report, with the spare flop in use as a register  make eco2-handoff  ``handoff/clock_report.txt``
======================================================  =================  ===================================

The pad list equals release 1.0's ``doc/pad_list.rst`` lead for lead and
bond pad for bond pad. The spare list marks spare_58_mux, spare_58_buf,
spare_58_flop, spare_59_nand0, spare_59_and, spare_63_and and
spare_63_xor as used, and the clock report lists spare_58_flop, which
holds CONTROL bit 5, among the clk_core registers. The chip integration
notes describe each view (section 4), the pads (section 1), the clock
report (section 5) and the use of the spare cells (section 6).

7. Main after release 1.4
=========================

Commit 253a926 applied release 1.4's five patches (RTL, bench, model,
vectors and design file) to main's sources as they are, with the bench's
vectors back in ``tests/cases/``, for the next base revision. Against the
patched copy of ``make eco2-src`` the sources differ only in the paths of
``design.json``, the bench's vector folder and the bench notes. Release
1.4's ECO scripts, patches and sign-off configuration then left main
(commit dc13c84) and stay in 2443f2a.

The fold was shown exact by the checks below, on the sources of commit
253a926.

=================================  =================================================
Check                              Result
=================================  =================================================
netlist of ``make synth``          byte-equal to 2443f2a's ``make eco2-synth`` of
                                   run 29 (sha256 953e682a...0359a3), with no
                                   attributes in it, and its SDC equal
``make front``                     12 of 12 bench runs, 99.05% lines, 97.76%
                                   branches, mutants 29 of 30 and 18 of 20 with
                                   run 29's survivors, in 490 s
``.ci/run``, clean clone           passed in 768 s on 687ec73, with an empty HOME
=================================  =================================================

Main's ``make signoff`` signs off its own build with
``signoff/grackler.toml``, which is not a release, and it was not run on
the folded sources. Two bad inputs that need a final database (the clock
report with spare_83_flop left out of its spare list, and the spare check
with an unused cell listed as used) run with ``make signoff``, and were
seen to fail on run 29's release 1.3 database only.

8. Release 2.0
==============

8.1 Change
----------

Release 2.0 is release 1.4's function, pinout, outline, clocks, modes,
memories and spare plan in a new implementation from synthesis that draws
less power (specification, sections 11, 13 and 17). The locked bench and
its vectors are release 1.4's, so the function is held cycle for cycle at
every port and the workload that sets the activity is the same. The
measures are listed below.

=======================================  =============================================================
Measure                                  Implementation
=======================================  =============================================================
register-group clock gates               149 gates, each opened by its group's whole load condition,
                                         with no gate behind another (specification, section 13.5)
tighter gates in the lanes and the       each lane stage clocked in its 16 cycles of a tick, readout
calibration engine                       registers and the engine's groups on gates of their own
SRAM read and write enables              REN and WEN from each port's access enable in the wrappers
clock tree sized for slew                buf_4 leaves, buf_8 tree buffers, a buffer beside every gate,
                                         0.25 ns clock-path limit in both modes (flow description,
                                         section 7.5)
spare flops on leaf clusters             a spare flop joins a leaf of its region's ungated tree within
                                         150 um, else a buf_8 beside the nearest leaf's buffer
=======================================  =============================================================

8.2 Verification
----------------

The locked bench passes on the RTL (12 of 12 runs) and in sign-off's
gate-level simulation. Coverage is 99.08% of lines and 97.67% of
branches. The bench alone catches 26 of 30 mutants and 18 of 20 in control
logic, against bars of 26 and 14. The extra bench in ``tests/bench``,
which counts every gate's edges against its load budget, brings that to 29
of 30 and 19 of 20; the two survivors left are shown equivalent (bench
notes). ``make equivalence`` proves each changed unit equal to its release
1.4 module with the gates as load enables and the macros cut at their
pins, and fails on its two bad inputs (``tests/formal/equivalence``). The
calibration engine's proof finishes only with undefined values taken as 0
on both sides (section 12).

8.3 Sign-off
------------

Commit ea76a70 was built twice from fresh clones by its ``make signoff
SIGNOFF_ARGS=--release`` and ``make gds`` (run 35), and both GDS files
have the digest 8a89b387...f00a6ddd. Sign-off gave SIGNOFF FAIL with 27
checks passed: removal at the SPI clear missed by 3.4 ps at the fast
corner, and three ADC 1 clock pins had 166 ps of slew at the typical
corner against 150 ps. Every other check passed, among them timing with
+0.939 ns of setup slack, equivalence, gate-level simulation, power with
both goals, IR drop, DRC and LVS. Four own checks failed: skew 0.789 ns
against 0.6 ns, 12 clock tree pins over the 0.25 ns clock-path limit at
the slow corner, the spare cells at 2.022% of the cell area against 2%,
and 12 strict antenna markers at one gate input. Release 2.0 is therefore
not signed off, and no digest of it joins ``runs/release_gds.sha256``.

Commit 35baeda adds a removal repair to the routed repair stage, which
gave +0.028 ns on run 35's routed database in the flow's report. No
sign-off was run with it. The causes of the other failures and the mends
that they need are in the run 35 record (section 4).

8.4 Power
---------

Sign-off measured 78.57 mW over the steady window, of which 32.65 mW of
core logic, against the goals of 95 mW and 35 mW and release 1.4's 109.57
mW and 49.68 mW (run 36). The timer prices a macro's clock pin states as
if MEN, WEN and REN were independent, which counts too few accesses once
REN and WEN are parts of MEN. With the joint states the macros draw 13.59
mW more and the total is 92.16 mW, still under 95 mW.

The measures were priced one after another at the tree stage (run 33):
the tree's resize saved 9.02 mW, the register-group gates 6.86 mW, the
SRAM enables 0.32 mW and the lane stage gates 1.00 mW, 17.20 mW in all
against run 31's estimate of 24.38 mW. The final layout saves 17.37 mW of
core logic and macro power against release 1.4.

9. Release 2.1
==============

9.1 Change
----------

Release 2.1 is release 2.0 with two faults mended that sent wrong data to
the host, and with the DAC relation after a restart timed. Its pinout,
outline, clocks, memories, spare plan and power measures are release
2.0's. Both faults were present in every release since 1.0. The changes are
listed below.

==========================  ===================================================  =============
Change                      Implementation                                       Specification
==========================  ===================================================  =============
readout restart             lane_sequencer issues no readout read in the swap    7.2, 8.2
                            cycle. frame_builder takes a step that falls
                            without its acknowledge as a restart, stops its
                            copy, counts one drop and takes the newer window's
                            step 0 afresh, so no frame mixes two windows.
scale shift at a transfer   the calibration engine scales all four inputs of a   9.2
                            coil with the shift that stood at its transfer, so
                            a start reaches only later coils
DAC relation                the functional constraints time clk_core to          6.2, 16.3,
                            dac_data at four core cycles, the shortest relation  16.4
                            that a restart gives, in place of seven
==========================  ===================================================  =============

9.2 Verification
----------------

The locked bench passes 12 of 12 runs on the RTL and 24 of 24 in gate-level
simulation (run 38). Two new runs, ``readout_restart`` and
``cal_shift_start`` (testbench notes, section 3), fail on release 2.0's RTL
and pass on release 2.1's. On release 2.0's RTL they stop as below.

.. code-block:: text

   BENCH FAIL readout_restart: tick 340: register 0x0013 read 0x00000000, expected 0x00000001
   frame 7 word 128: got 0x00002e50, expected 0x00005c9f
   BENCH FAIL cal_shift_start: frame 7 differs from the model

Sign-off allows a bench twelve runs, which the locked bench already has, so
the two runs form an extra bench in the sign-off configuration. Sign-off
runs them in its coverage and mutants checks, where each must pass with no
mutant, but not in its bench and gate-level checks and not at a release.
With the extra benches, coverage is 99.22% of lines and 98.00% of branches,
and the mutants are caught at 30 of 30 and 19 of 20 (27 of 30 and 18 of 20
by the locked bench alone, against bars of 26 and 14).

The gating equivalence proof compares each unit with release 1.4's module
with the same two mends applied (``tests/formal/equivalence/mends``). All
ten units prove, the calibration engine with undefined values taken as 0,
and the proofs of frame_builder, lane_column and calibration_control fail
without the mends. ``make dac-relation`` proves that no load of dac_data
comes less than four core cycles before a rise of dac_clk or at a rise, and
the same proof with a bound of five fails.

9.3 Sign-off
------------

Commit 183cf6d was built by ``make signoff`` from a fresh clone (run 38),
and again by ``make gds`` from a fresh clone of bb9e660, which has the same
sources and flow. Both GDS files have the digest 9618367c...6060499c. Its sign-off gave SIGNOFF
FAIL with 27 checks passed. Every timing item passed, the removal miss of
release 2.0 among them (+0.147 ns at the fast corner), and slack failed
only because ``tb/pending`` still held that miss. The record check failed
because ``runs/signoff.csv`` still held release 1.4's figures, and clocks
was open on 7 clock pins over 150 ps at the typical corner, worst 219.26 ps
at a spare flop. dac_data met its budget at four core cycles with +0.479 ns
at the slow corner.

``tb/pending`` was then cut to rows that each name one item and state its
figure, and sign-off ran again on the same build with ``--record``, which
wrote release 2.1's figures to ``runs/signoff.csv``. It gave SIGNOFF OPEN
with 28 checks passed. Every check passed but clocks, whose two items, the
typical corner in each mode, stand in ``tb/pending``.

The own checks passed the clock report with a skew of 0.573 ns against 0.6
ns at the slow corner, where release 2.0 missed it, and failed on three
items: 24 clock tree pins over the 0.25 ns clock-path limit at the slow
corner (worst 0.376 ns at the spi_sclk pad output), the spare cells at
2.020% of the cell area against 2%, and 10 strict antenna markers at one
gate input (ratio 200.54 against 200). DRC ran with the kit's main and
extra rules and found nothing. Release 2.1 is therefore not signed off,
and no digest of it joins ``runs/release_gds.sha256``.

9.4 Power
---------

Sign-off measured 79.255 mW over the steady window, of which 33.321 mW of
core logic, against the goals of 95 mW and 35 mW (release 2.0: 78.57 mW and
32.65 mW). With the macros' joint enable states the total is 92.85 mW
(``make power-breakdown``).

10. Release 2.2
===============

10.1 Change
-----------

Release 2.2 is release 2.1's RTL, constraints, pinout, outline, spare plan
and placement, laid out again by a flow whose tree stage meets the clock
slew limits at every pin and whose antenna repair keeps a margin. Only the
flow changed; the changes are listed below (flow description, sections 7.2,
8 and 9).

==============================  ==================================================================
Change                          Implementation
==============================  ==================================================================
hung pins by tap cell           The hung pins of each tap's row and column are cut into groups of
                                at most 7. The group nearest the tap stays on it, each other group
                                gets a twin at its middle, and a full row buffer gets a second one
                                beside it. A macro's two clock pins stay in one group.
spare leaf buffers              A spare flop with no leaf within 150 um gets an sg13g2_buf_4
                                beside it, on the nearest tap or twin of its row with room.
pad roots                       The ADC and SPI root buffers are sg13g2_buf_8 and stand beside an
                                edge macro, on the side nearer the pad.
far registers                   A register more than 600 um from its clock driver gets an
                                sg13g2_buf_8 halfway, one nearer a buffer beside it.
antenna margin                  Antenna repair at global route, after detailed routing and in the
                                routed repair takes every ratio within 10% of its limit as a
                                violation.
routed repair at SRAM pins      A slew miss at a bus bit of an SRAM pin is found, and its driver
                                sized up.
==============================  ==================================================================

10.2 Sign-off
-------------

Commit 2b70339 was built by ``make signoff SIGNOFF_ARGS=--record`` from a
fresh clone with an empty build folder and an empty HOME (run 44), and
again by ``make gds`` from another fresh clone (run 45). Both GDS files
have the digest below (``scripts/gds_digest.py``), which joins
``runs/release_gds.sha256``.

.. code-block:: text

   d2f7464ca9b2f4f1b598c169ff514b7924e9fa5e6e12fabf35e3d9b685d3cf6f

Sign-off gave SIGNOFF PASS with 29 checks passed, and wrote release 2.2's
figures to ``runs/signoff.csv``. The clocks check passed all 28 items: the
register clock pins reach 130.99 ps at the typical corner (150 ps), and the
port registers of clk_adc1 spread by 0.433 ns at the slow corner (0.5 ns).
Setup is +0.277 ns (functional, slow), hold +0.078 ns and removal
+0.208 ns (fast); DRC ran the kit's main and extra rules (863 rules and
density) and found nothing, and LVS passed 27 of 27.

The own checks passed the clock-path slew in both modes at every corner on
sign-off's extraction (worst 0.228 ns at the spi_sclk pad output, slow;
0.162 ns, typical), the clock report (skew 0.439 ns, insertion 2.826 ns,
slow), the hold buffers (1.33%), scan shift, the four-state reset run, the
signal layers and TopMetal2, and the strict antenna deck found no marker.
The spare check failed on the spare share, 17,008 um2 of 835,194 um2 or
2.036% against 2%, since release 1.4's 86 groups stand on a smaller cell
area. It is the one check of release 2.2 that fails, but it makes ``make
signoff`` exit non-zero, so release 2.2 is not signed off. Release 2.3
meets the share (section 11).

Sign-off ran again on the same build with ``--release`` and the renewed
``runs/signoff.csv``, and gave SIGNOFF PASS with 30 checks passed, the
record check among them. At a release the extra benches do not count:
the locked bench alone catches 27 of 30 mutants and 18 of 20 in control
logic, and covers 98.83% of lines and 97.54% of branches. That run left out
the kit's extra DRC rules, as it does for a design of over 10,000 cells.

Runs 39 to 43 led to this build (run records 39 and 40). Run 39, the new
tree stage on run 38's placement, passed the clock-path slew and the strict
antenna deck. Run 40, ``make signoff`` of its sources, failed sign-off
clocks on one port skew item of clk_adc1 (0.554 ns against 0.5 ns), since
the repeater pass had been moved after the buffers beside far registers.
Run 42 put it back and missed the clock-path limit at two such buffers'
inputs (0.261 ns), which the buffer halfway of commit be9c011 mends. Run
43, ``make signoff`` of be9c011, passed sign-off clocks and failed
electrical at one SRAM data pin, which the routed repair had not found
(commit 2b70339).

10.3 Power
----------

Sign-off measured 78.857 mW over the steady window, of which 32.923 mW of
core logic, against the goals of 95 mW and 35 mW (release 2.1: 79.255 mW
and 33.321 mW). The power breakdown by the macros' joint enable states was
not run on this build.

11. Release 2.3
===============

11.1 Change
-----------

Release 2.3 is release 2.2's RTL, constraints, pinout, outline and spare
group mix, laid out again by a flow whose spare step places the groups at the
points of ``flow/spare_points.tcl``. ``scripts/spare_points.py`` derives
them from the floorplan regions as an exact set cover, the fewest group
middles that bring every free point of a region within 182 um (flow
description, section 6.1). The region counts of 83 rectangle tiles fall
to 77 points, and with the three extra groups the core holds 80 groups in
place of 86. The clock report's bad input now takes its clk_spi spare flop
from the spare list, since the group numbers moved. Nothing else changed.

11.2 Sign-off
-------------

Commit ffe86b0 was built by ``make signoff SIGNOFF_ARGS=--record`` from a
fresh clone with an empty build folder and an empty HOME (run 46), and
again by ``make gds`` from another fresh clone (run 47). Both GDS files
have the digest below, which joins ``runs/release_gds.sha256``.

.. code-block:: text

   f0cd6bacdc704ab28d3caf5c1c08713ad75db128e66983d6ad86f496b7529d7f

Sign-off gave SIGNOFF PASS with 29 checks passed and wrote release 2.3's
figures to ``runs/signoff.csv``. Every own check passed, the spare share
among them at 15,822 um2 of 833,505 um2 (1.90%), and every bad input
failed as expected, so ``make signoff`` passed whole. Setup is +0.072 ns
(functional, slow), hold +0.080 ns and removal +0.218 ns (fast). The
clocks check passed all 28 items, with 122.82 ps at the register clock
pins (typical) and 0.438 ns at the clk_adc1 port registers (slow). DRC ran
the kit's main and extra rules and found nothing, and LVS passed 27 of 27.
The own clock-path slew check passed in both modes at every corner (worst
0.229 ns at the spi_sclk pad output, slow), the clock report gave a skew
of 0.499 ns and an insertion delay of 2.844 ns (slow), the hold buffers
took 1.24%, and the strict antenna deck found no marker.

Sign-off ran again on the same build with ``--release`` and the renewed
``runs/signoff.csv``, and gave SIGNOFF PASS with 30 checks passed, the
record check among them. At a release the extra benches do not count: the
locked bench alone catches 27 of 30 mutants and 18 of 20 in control logic,
and covers 98.83% of lines and 97.54% of branches. That run left out the
kit's extra DRC rules, as it does for a design of over 10,000 cells.

The worst setup path is release 2.2's, in the calibration engine from
u_cal.input_select[1] to u_cal.width[5], and its slack fell from +0.277 ns
to +0.072 ns on the new placement.

11.3 Power
----------

Sign-off measured 78.866 mW over the steady window, of which 32.935 mW of
core logic (release 2.2: 78.857 mW and 32.923 mW). The power breakdown by
the macros' joint enable states was not run on this build.

12. Open items and weaknesses
=============================

Release 2.3 is signed off, and releases 2.0, 2.1 and 2.2 are not. The
weaknesses of release 2.3 come first below, then those of the earlier
releases and the checks that were not run. ``tb/pending``, the list of open
items that sign-off reads (``signoff/pending`` cannot stand beside it),
holds one row of the project's own, the assumption of the calibration
engine's equivalence proof. Every row names one item of a check.

* Setup slack at the slow corner is +0.072 ns in run 46, on the calibration
  engine path from u_cal.input_select[1] to u_cal.width[5], which had
  +0.277 ns on release 2.2's placement.
* The spi_sclk pad output is the clock tree's worst pin, 0.229 ns against
  0.25 ns at the slow corner in run 46. Its root buffer stands west of the
  lane 0 macro, which covers the core edge under the pad, about 330 um of
  wire from the pad's output.
* The port registers of clk_adc1 spread by 0.438 ns against 0.5 ns at the
  slow corner in run 46. Placement puts some of them about 1 mm from the
  rest of their tree, and one more repeater on such a branch took them to
  0.554 ns in run 40.
* The gated trees are still balanced on the placement's wire estimate. The
  skew is 0.499 ns against 0.6 ns in run 46.
* The spare group points are committed in ``flow/spare_points.tcl``. Once
  the floorplan changes, placement stops, and ``make spare-points`` must
  derive them again with SCIP (``/opt/or-tools/bin/scip``, about 6
  minutes). The cover minimizes the number of groups alone, so some groups
  stand close together, two of the tables region's 60 um apart.
* At release 2.3's ``--release`` run the kit's extra DRC rules are left
  out, as for every release of over 10,000 cells; they passed on the same
  GDS in the ``make signoff`` run before it (run 46).
* The power breakdown by the macros' joint enable states
  (``make power-breakdown``) was not run on releases 2.2 and 2.3, whose
  timer counts too few macro accesses in the same way as release 2.1's.
* The removal repair of commit 35baeda inserted no delay cell in runs 37,
  38, 44 and 46, where removal met without it, so it has not been seen to
  act on a full build.
* The runs ``readout_restart`` and ``cal_shift_start`` stand in an extra
  bench, which sign-off runs in coverage and mutants but not in its bench
  and gate-level checks and not at a release, since the locked bench
  already has the twelve runs that a bench may have. ``cal_shift_start``
  places its starts on the coil transfers that the RTL gives 428 + 31 c
  cycles after a window's last tick, which the specification does not fix.
* The calibration engine's equivalence proof finishes only with undefined
  values taken as 0 on both sides; with free values it reached pdr frame
  160 in 600 s. The other nine proofs take undefined values as free.
* The timer counts 13.59 mW too few macro accesses in releases 2.0 and
  2.1, since it takes REN and WEN as independent of MEN. ``make
  power-breakdown`` gives the corrected figure, 92.85 mW for release 2.1,
  beside sign-off's 79.255 mW.
* Mutants: in run 38 the locked bench alone catches 27 of 30 and 18 of 20,
  against bars of 26 and 14. The extra benches bring that to 30 of 30 and
  19 of 20, but sign-off does not count them at a release. In release 2.0
  the bench alone caught 26 of 30, at the bar.
* The equivalence proof's reference modules are generated copies of
  release 1.4's sources, renamed so that both releases can be read
  together.
* A gate whose registers have an asynchronous reset has the unit's reset
  in its enable, only so that a simulation that starts in reset clears
  them. It costs a few gates on the core reset net.
* The lane sequencer's stage registers, the ADC shift registers and the
  macro read registers load in every cycle and stay ungated.
* The ECO's routing may use Metal1, because a held Metal2 wire beside a
  pin can leave no legal via onto it. Release 1.4 has 3.8 um of Metal1
  wire, where release 1.3 has none. The first routing round on release
  1.3 always leaves one spacing violation at a reset pin and costs about
  6.5 minutes before the second round routes clean (flow description,
  section 15).
* A ``--release`` run leaves out the kit's extra DRC rules for a design
  of over 10,000 cells. On run 26's GDS they passed (863 rules and
  density, 0 violations) in a run of their own (5,045 s), and on the
  ECO's GDS in run 28 (5,423 s), whose digest run 29's equals. They were
  not run on the GDS files of runs 29 and 30 themselves.
* The ECO's setup slack at dac_data_q[13] fell from +3.222 ns to +1.822 ns
  at the slow corner, through the spare AND2 and XOR2 ahead of its D. It
  is not the chip's worst path.
* The databases from the routed repair on (``10_1_eco.odb``,
  ``10_eco.odb``, ``11_final.odb``) were not byte-equal in runs 26 and 27.
  Nine nets made by the repair's detailed routing hold the same wires,
  stored in another order. Their DEF, netlist, SPEF and GDS are equal, so
  the masks are the same, but a byte comparison of these databases is no
  test of a rebuild. The GDS digest is the test.
* Release 1.3's cell area is 874,534 um2 against release 1.2's 868,350 um2, and the
  power 104.15 mW against 103.78 mW. The 1,513 diodes of the antenna mend
  take about 8,200 um2, the hold buffers about 4,900 um2 less, and the
  setup repair at global route added 829 buffers (run 26 record, section
  5).
* Release 1.3's skew of 0.396 ns meets release 1.1's 0.410 ns and the limit of
  0.6 ns, but not the plan's target of 0.3 ns. Its ends are a sample
  capture flop (2.323 ns) and a lane's sum read register (2.719 ns).
* Release 1.3's worst clock slew at the typical corner, 137 ps against 150 ps, is at
  a spare flop (spare_31_flop), which hangs on the nearest leaf with room
  within 100 um.
* Releases 1.2 to 2.2 have 86 spare groups, above the plan's estimate of
  55 to 65. In release 1.3 they take 1.94% of the standard-cell area, and
  in release 2.2 2.036%, over the bound of 2%. Release 2.3's 80 groups take
  1.90%, and the narrow ADC column and spine and the rule that counts only
  a cell's own region set most of that count.
* The SPI slave's extra group stands in the tone band region in release
  2.3, where the middle of the SPI slave's and the register file's cells
  falls. It is the group whose flop is on clk_spi.
* A read in the first cycle after a write-clear, which the interface notes
  specify (section 5.12), cannot be made through the SPI port, so the
  bench reads at the earliest SPI read instead. A slip at the tick just
  before an ADC hold, cleared in the cycle after that tick, cannot be made
  either, since the hold needs a CONTROL write of its own.
* Only the bench's ``chip_reset`` run is made for a random start
  (``+verilator+rand+reset+2``). It pulses rst_n high first, since a
  simulator runs an asynchronous reset only on its edge. The other 11 runs
  hold rst_n low from time 0 and fail at 371 ns on ``spi_miso high before
  edge 1`` when given a random start, because the SPI slave's flops keep
  their random state (bench notes, section 3). Sign-off makes those runs
  with the default initial values, and they pass.
* Sign-off takes rst_n into the SPI shift logic (scheme ``other``) on its
  stated reason, and its DRC and LVS treat the SRAMs, pads and bond pads
  as black boxes. Antennas on the pads' inputs are not checked, for want
  of antenna areas in their LEF.
* The size is 16% above the plan's estimate of 32,000 cells, because
  LANES stays at 8 to keep the 12 SRAMs that the requirements name.
* Global placement is wirelength-driven. Timing-driven placement stopped
  on an earlier netlist with a tool assertion (no smallest triggering
  object was found), and on the 1.0 netlist it ran but left clk_core
  0.78 ns worse after placement.
* The lead numbering of the pad list (lead 1 at the north end of the west
  side, counter-clockwise) is the project's own choice, as the
  requirements give only 22 leads a side. Six bond pads lie within 2.5 um
  of a slot boundary.
* Duplicated code is not mended in three places.
  ``tests/formal/reference_latency.sv`` repeats the core's wiring of the
  tone unit, sequencer and lanes, because the harness needs abstract
  memories. ``grackler_core.sv`` wires the two ADC paths as near copies.
  ``scripts/spare_check.tcl`` repeats one loop shape over the tie and
  output pins. In 2443f2a, ``eco/eco2.tcl`` and ``eco/eco2_wires.tcl``
  each walk a net's wire shapes with the same six lines, and
  ``eco/eco2_slack.tcl`` repeats the timing set-up of
  ``flow/corner_report.tcl``.

13. RTL freeze
==============

The RTL was frozen at commit cc8966c, and runs 10 to 16 were made from it.
From there on an RTL change needs a reason from a report, a review finding
or a failing test, written in its commit message. Two changes were made
since, each a release's function applied to the sources: release 1.1's
counter clear in commit 2a1626d, and release 1.4's DAC code select in
commit 253a926. The reset distribution and the SPI clear are built by the
flow (``flow/reset_tree.tcl``).

Release 2.0 changed the RTL for its power measures, with the function
held by the locked bench and the equivalence proof: the register-group
gates of the register file, sample capture, ADC receivers, ports and frame
builder (commit 91ee3f4), of the tone unit and calibration engine
(38f56fa), of the lanes, with the SRAM enables (875a34f), and of the lane
sequencer (f8cfb54).
