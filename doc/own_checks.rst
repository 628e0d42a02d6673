..
   =============================================================================
   own_checks.rst             Grackler-ECD measurements beside the sign-off
   =============================================================================

======================================
Grackler-ECD own sign-off measurements
======================================

1. Checks
=========

The sign-off command judges timing, layout, decks and the testbench. The
targets of the specification that it does not measure are measured by the
project's own scripts, which ``scripts/own_checks.sh`` runs on the final
build. Each check prints PASS or FAIL, and a check that cannot read its input
fails. The script exits non-zero when any check fails.

The checks are listed below with their input and the rule that each holds.

==================  ==================================  ===============  ===============================================
Check               Script                              Input            Rule
==================  ==================================  ===============  ===============================================
floorplan check     scripts/floorplan_check.tcl         6_place.odb      starting utilization 52% within 2 points, and
                                                                         the other floorplan and scan items
clock report        scripts/clock_report.tcl            11_final.odb     insertion delay at most 3.5 ns, skew at most
                                                                         0.6 ns, at the slow and the fast corner
hold buffers        scripts/hold_buffers.tcl            11_final.odb     hold buffers under 10% of standard-cell area
TopMetal2 spacing   scripts/topmetal2_spacing.sh        11_final.odb,    5 um beside a line wider than 5 um over a
                                                        6_place.odb      parallel run of more than 50 um (TM2.bR)
scan shift          scripts/scan_shift/run.sh           11_final.odb     every chain delivers its pattern unchanged
                                                                         after exactly its length
reset X             scripts/reset_x/run.sh              11_final.odb     no control output unknown after rst_n
signal layers       scripts/signal_layers.tcl           11_final.odb     no wire, via or pin of a signal or clock net
                                                                         above Metal5
spare check         scripts/spare_check.tcl             11_final.odb,    spare cells as listed, a complete group within
                                                        spare_cells.txt  200 um of every logic cell in its region, inputs
                                                                         tied, outputs open, 1% to 2% of the cell area
pad list            scripts/pad_list_check.sh           11_final.odb     a fresh pad list equals doc/pad_list.rst but
                                                                         for the line that names the run
clock slew          scripts/clock_slew.tcl              11_final.odb,    slew at every pin of every clock tree within
                                                        extracted SPEF   the SDCs' clock-path limit (0.25 ns), at the
                                                                         slow, typical and fast corner, in both modes
gating equivalence  tests/formal/equivalence/           rtl/ and         each changed unit equal to its release 1.4
                    equivalence.py                      release 1.4's    module at every output and macro access
                                                        modules
==================  ==================================  ===============  ===============================================

``make own-checks`` runs them all through ``scripts/own_checks.sh``, and each
check has its own target of the same name in ``scripts/own_checks.mk``,
which the Makefile includes. Logs are written to
``build/grackler/own_checks``.

2. Clock report
===============

The clock report measures the clk_core tree in functional mode, one
OpenROAD session for each corner, because with both corners loaded the
arrivals mix them. A routed database is extracted with the flow's OpenRCX
rules, which are nominal at both corners, and a database that is only placed
gets placement estimates. The report says which was used. A database in
which the clk pad still drives flops or macros directly has no clock tree and
fails.

Every arrival is the late arrival of the edge that the pin acts on, measured
from that edge at the clk port, so the clk pad is included. The OCV derates of
the functional constraints are removed, because they belong to the timing
checks. The falling-edge host output flops are measured from the falling edge.

Each macro clock pin is counted with the internal latency of its port, which
is the midpoint of the address setup and hold window in the macro's Liberty,
read from the first entry of each rise_constraint table. The four macros give
the figures below. The fast-corner SRAM Liberty is characterized at -55 C, so
every result that includes the internal latency is an estimate.

===================  ==================  =================  =====================
Corner               Address setup (ns)  Address hold (ns)  Internal latency (ns)
===================  ==================  =================  =====================
slow, 1.08 V, 125 C  -0.737              0.849              0.793
fast, 1.32 V, -55 C  -0.237              0.341              0.289
===================  ==================  =================  =====================

The report holds the rows below for each corner, in
``build/grackler/reports/clock_report.txt``.

================  ==================================================================
Row               Content
================  ==================================================================
SRAM clock pins   For each of the 12 macros, the minimum, mean and maximum arrival
                  over its clock pins, its internal latency and the latest sum
Lane flop groups  For each lane, the flops of ``u_core.lanes[L]`` with their
                  minimum, mean and maximum arrival, and rows for the
                  falling-edge flops and for every clk_core flop
Insertion delay   The latest arrival at any flop or macro clock pin, against 3.5 ns
Skew              The spread of the flop arrivals and the macro sums together,
                  against 0.6 ns, with the earliest and latest pin
Clock gates       Each clock gate with the number of register and macro clock
                  pins below it, and in the hand-off file their RTL names
================  ==================================================================

Each clock pin is traced up through buffers, inverters and gates to its pad.
The report fails where a pin has more than one gate above it, because a gate
behind a gate adds about 0.27 ns below the tap, and where a gate clocks no
register.

3. Hold buffers
===============

Hold repair names every buffer that it inserts ``hold<N>``, and no other cell
of the flow has such a name, so the buffers are found by that name. Their area
is compared with the area of every standard cell of the database, with fill
and decap cells left out of both. The check fails on a database without a
clock tree, since hold repair follows the tree. When no cell has the name, the
report says that repair inserted none.

4. TopMetal2 spacing
====================

The floorplan check measures TM2.bR on the supply wires of the placed
database. The final database is held to that measurement: it must allow no
signal above Metal5, and its TopMetal2 shapes must be exactly those of the
placed database, net by net. ``scripts/topmetal2_unchanged.tcl`` compares
them, and ``scripts/topmetal2_spacing.sh`` then takes the TopMetal2 item of
the floorplan check on the placed database. A change of the grid after
placement fails until the measurement covers it. Shapes that exist only in
the GDS, in the pad cells, bond pads, seal ring and fill, are not measured by
this check.

5. Scan shift
=============

The scan shift simulation runs the final gate netlist in Verilator. The
netlist is written from the database, and the chain lengths are counted in
``build/grackler/scan_chains.txt``. Standard cells and pads are modelled
from their Liberty by read_liberty, and the clock gate sg13g2_slgcp_1, which
read_liberty leaves out, from ``scripts/cells/sg13g2_slgcp_1.v``. The SRAMs
use the PDK's functional models.

In shift mode (test_mode and scan_enable high, rst_n high) one 25 MHz source
drives the four clock pins. Each chain gets its own random pattern of twice
the longest chain plus 64 bits through its scan input pad. Inputs change and
outputs are strobed while the clocks are low, so a falling-edge flop at the
head of a chain holds its bit for one period like every other flop. A chain
passes when every bit after the first L strobes equals the bit sent L cycles
earlier, where L is its flop count. A failing chain is reported with the
latency at which its last 64 bits would match, if any. The simulation is
two-state, so it shows connectivity and order, not X propagation.

host_stall takes a new random value with every shifted bit. Shift mode's
constraints leave the path from host_stall to the D pin of the host port's
stall register untimed, because that register takes its scan input while
scan_enable is high; a chain that shifts unchanged while host_stall toggles
is the evidence for that exception.

6. Reset X
==========

The four-state reset simulation runs the final gate netlist in Icarus
Verilog with the same cell models. The RTL is not used, because Icarus 13
rejects ``calibration_engine.sv``: it does not support the unpacked array
localparams (such as FIT_Y_IMAG) and reads the assignment pattern with member
keys in the adder decode as a syntax error.

Every flop, latch and SRAM word starts unknown. The core clock runs at
9.615 ns, both ADC clocks at 15.625 ns and spi_sclk at 100 ns, with the ADC
inputs at 0, spi_cs_n high and the test controls low. rst_n is asserted for
100 ns, the specification's minimum, and the chip then runs for 3 us. The
control outputs (host_valid, host_clk, dac_clk, spi_miso, dac_data,
host_data) are sampled on every clock edge from the release of rst_n, and the
check fails on any unknown or floating bit.

7. Clock slew
=============

Both mode SDCs limit the slew on clock paths to 0.25 ns with
``set_max_transition -clock_path`` (flow description, section 7.5). The
timer keeps that limit but does not apply it to propagated clocks, so
``scripts/clock_slew.tcl`` measures it. It reads the final database with
sign-off's extracted SPEF of each corner, or the flow's own beside the
database where sign-off's is missing, and runs one session for each mode and
corner: func and shift at the slow, typical and fast corner. In each it reads
the slew at every pin that the timer counts as a clock pin (buffer, inverter
and gate pins and every register and macro clock pin) and fails where one is
over the smallest limit that the mode's SDC sets. The worst pins of each
session are printed. Port nets are left out, since the board's driver sets
their slew.

8. Signal layers
================

Signals and clocks are routed on Metal1 to Metal5, and only the power grid
uses TopMetal1 and TopMetal2. ``scripts/signal_layers.tcl`` decodes the
routed wire and the special wires of every net that is not a supply net, and
sums the wire length, vias and patches on each layer. A via is counted on its
cut layer. The check fails on any wire, via or patch above Metal5, which
includes the TopVia1 cut between Metal5 and TopMetal1, and on any instance
pin of these nets above Metal5. The pins of the pad cells (sg13g2_IOPad*)
and bond pads (bondpad_*) reach from Metal2 to TopMetal2 and are left out,
as are the port pins, which lie on the bond pads. The check also fails when
the database can't be read or holds no routed wire.

Each bond pad is placed edge to edge against the pad pin of its pad cell,
and the pad ring's abutment step marks the port net special. The router does
not route special nets, so the 55 signal port nets have no wire at all. The
check counts the bond pads that touch their pad cell. A wire added to join a
bond pad would be checked like any other wire and fail on TopMetal2.

The database of run 16, release 1.0, gives the figures below. Metal1
carries no wire, and its vias reach the cell pins from Metal2.

=====================  ==========  =======  ======
Layer                  Wire (um)   Vias     Nets
=====================  ==========  =======  ======
Metal1                 0           --       53148
Via1                   --          165959   53148
Metal2                 807403.0    --       53148
Via2                   --          154397   39675
Metal3                 1149724.7   --       39675
Via3                   --          23189    6812
Metal4                 648591.4    --       6812
Via4                   --          8547     2350
Metal5                 598404.0    --       2350
TopVia1 to TopMetal2   0           0        0
=====================  ==========  =======  ======

Of the 53571 signal and clock nets, 53148 are routed. The 55 port nets have
no wire, and 368 nets with a single pin need none. The 55 port pins left out
all lie on TopMetal2, and 165 pad and bond-pad pins are left out. Every one
of the 55 bond pads abuts its pad cell. The four supply ports (IOVDD, IOVSS,
VDD, VSS) belong to the power grid and are not part of this check.

9. Bad inputs
=============

Each check is shown to fail on a bad input kept in ``tests/cases``. The
targets below pass only when the check fails with the expected message.
``make own-checks-bad-inputs`` runs those that need no final database, and
the text after the table says where the others run.

============================  ====================================  ============================================
Target                        Input                                 Expected failure
============================  ====================================  ============================================
clock-report-bad-input        clock_report/not_a_database.odb       the database can't be read, at both corners
hold-buffers-bad-input        hold_buffers/hold_heavy.def           three hold buffers take 15% of the cell area
topmetal2-spacing-bad-input   topmetal2_spacing/not_a_database.odb  the database can't be read
scan-shift-bad-input          scan_shift/short_chain.v and          chain 3 delivers after 2 cycles, and its
                              short_chain.txt                       list gives 3 flops
scan-shift-stall-input        scan_shift/stall_on_d.v and           chain 5's second flop takes host_stall on
                              stall_on_d.txt                        D in shift mode, and the toggling
                                                                    host_stall breaks the chain
scan-shift-reset-input        scan_shift/short_chain.v with         rst_n is low at a shift edge, which the
                              +reset_low=40                         shift constraints' exception excludes
reset-x-bad-input             reset_x/unreset_output.v              host_valid comes from a flop without reset
                                                                    and stays unknown
signal-layers-bad-input       signal_layers/topmetal1_wire.def      net n1 runs 100 um on TopMetal1 through two
                                                                    TopVia1 cuts
                              signal_layers/not_a_database.odb      the database can't be read
pad-list-check-bad-input      pad_list/one_lead_changed.rst         lead 55 names dac_data[7] for dac_clk
spare-list-bad-input          spare_list/no_such_spare.txt as the   spare_99_flop is listed as used but is no
                              used cells, on 6_place.odb            spare cell
spare-check-bad-inputs        spare_check/remove_group.tcl on the   the last group, an extra one, is missing
                              final database                        from the database but not from the list
                              spare_check/open_input.tcl on the     spare_00_nand0/B has no net
                              final database
                              spare_check/unused_listed.txt as the  spare_00_inv0 is listed as used but its
                              used cells, on the final database     output is open
clock-report-spare-bad-input  the spare list without its first      that flop is not in the list, so it is in
                              clk_spi spare flop, on the final      use, but it is no clocked clk_core
                              database                              register
clock-report-stacked-bad-     clock_report/gate_behind_gate.tcl     clock pins have more than one gate above
input                         on the final database                 them
clock-slew-bad-inputs         clock_slew/tight_limit.sdc read       clock tree pins over 0.100 ns
                              after the constraints
                              clock_slew/far_sink.tcl on the final  clock tree pins over 0.250 ns
                              database, one leaf also drives the
                              farthest register
equivalence-bad-inputs        equivalence/sum_read_gate_dropped     the lane column's readout word differs
                              .patch on a copy of rtl/
                              equivalence/readout_read_dropped      the lane sums' port A read differs
                              .patch on a copy of rtl/
releases-check-bad-input      release_digest/one_digest_changed     the rebuilt release 1.0 GDS differs from
                              .sha256                               the listed digest
releases-1.4-check-bad-input  release_digest/release_1_3_changed    the rebuilt release 1.3 GDS differs from
                              .sha256                               the listed digest
============================  ====================================  ============================================

``scripts/antenna_strict.sh`` runs the kit's antenna deck in a stricter
form on a GDS. A protection diode counts on a layer only where it is joined
to the gate up to that layer, and the script fails on any marker. The deck
runs for about 17 minutes on one core, so ``make signoff`` starts it in the
background on every GDS that the run builds, listed in
``ANTENNA_STRICT_GDS``, and on each GDS's bad input. It waits for them after
sign-off, the own checks and the read-back, prints the last lines of their
logs, and fails if any of them fails or can't run. The bad input is the GDS
just built without its antenna diodes
(``tests/cases/antenna_strict_strip_diodes.py``), and the deck must fail on
it. In run 17 it found 428 markers on release 1.0's GDS without its 1,240
diodes, on Metal3 to TopMetal2. The output of both runs stays in the folder
``antenna_strict`` beside each GDS, with their logs
``antenna-strict.log`` and ``antenna-strict-bad-input.log``. The targets
``antenna-strict`` and ``antenna-strict-bad-input`` run them on their own.

The pad-list comparison, the spare check, the clock report and the clock
slew check need the final database, so their bad inputs run with ``make
signoff`` and not with ``make own-checks-bad-inputs``. The equivalence
proof and its bad inputs run with ``make test``. So does the read-back of the hand-off views
(Grackler-ECD chip integration notes, section 4), which ``make
views-readback-bad-input`` shows failing on a truncated LEF. The spare list
needs only the placed database, so its bad input runs with ``make test``.
The comparisons of the rebuilt releases' GDS digests run with ``make
releases``.

10. Spare cells
===============

Placement adds groups of spare cells for metal-only changes right after
global placement (``flow/spares.tcl``) and lists every cell in
``build/grackler/spare_cells.txt`` with its group, master, region and the
clock of its flop. Each group (spare_NN) contains the 16 cells below. The
gates and tie cells are dont_touch. The flop is not, because the tree builder
stops on a dont_touch sink.

================  ================  ==============================================
Cells             Master            Connection
================  ================  ==============================================
inv0, inv1        sg13g2_inv_1      inputs tied low, output open
nand0, nand1      sg13g2_nand2_1    inputs tied low, output open
nor0, nor1        sg13g2_nor2_1     inputs tied low, output open
and               sg13g2_and2_1     inputs tied low, output open
or                sg13g2_or2_1      inputs tied low, output open
xor               sg13g2_xor2_1     inputs tied low, output open
mux               sg13g2_mux2_1     inputs tied low, output open
buf               sg13g2_buf_4      input tied low, output open
flop              sg13g2_sdfrbpq_1  D tied low, RESET_B tied high, CLK on the listed
                                    clock, SCE on scan_enable, SCD and Q in a chain
tielo0 to tielo2  sg13g2_tielo      seven inputs each
tiehi             sg13g2_tiehi      RESET_B of the flop
================  ================  ==============================================

``scripts/spare_check.tcl`` compares the final database with that list and
holds the groups to the rules below. Every instance whose name begins with
``spare_`` counts as a spare cell. Distances are Manhattan distances between
cell centres, and the region of a cell is the floorplan region of
``flow/regions.tcl`` that holds its centre.

========  ======================================================================
Item      Rule
========  ======================================================================
list      The database and the list hold the same spare cells, each with the
          same master and named with its group as prefix. Every line that is
          not a comment must parse.
groups    Every group holds each of the 16 cells exactly once, placed, and
          every cell lies in the region that the list names.
coverage  Every logic cell lies in a region and within 200 um of every cell of
          one complete group of the same region.
ties      Every gate input is driven by a tie cell of its own group, the flop's
          D by a tie-low and RESET_B by a tie-high. No tie net has more than 8
          loads.
outputs   Every gate output has no net, or a net without another pin or a port.
flops     CLK is traced through buffers and inverters, with no inversion, to the
          pad of the listed clock, and SCE through buffers to the scan_enable
          pad.
area      The spare cells take 1% to 2% of the standard-cell area.
========  ======================================================================

Logic cells are the cells of LEF class CORE other than the spares, which
takes in tie cells, clock and hold buffers and flops. Fill and decap cells
(CORE SPACER) and antenna diodes (CORE ANTENNACELL) are left out. The
standard-cell area counts every CORE and CORE ANTENNACELL cell. The flop's
SCD and Q pins are left to the scan checks.

The check prints one line for each item and a table of the coverage by
region. The worst distance of a region is taken over its logic cells, each
measured to the farthest cell of its best group. The first 10 uncovered
cells are listed with their centres in um from the core's southwest corner.
``make spare-check`` runs the check, and ``scripts/own_checks.sh`` runs it
among the others.

The two bad inputs are made from the final database by the scripts in
``tests/cases/spare_check``, and both keep the list of the placement. They
need the final database, so ``make spare-check-bad-inputs`` runs with
``make signoff`` and not with ``make own-checks-bad-inputs``. The target
passes only when each input fails with the message below.

================  ===================================  ===============================
Script            Change                               Expected failure
================  ===================================  ===============================
remove_group.tcl  the 16 cells of the last group       has 0 of its 16 cells (list and
                  removed (spare_79, the sample        groups fail, coverage passes)
                  capture's extra group)
open_input.tcl    spare_00_nand0/B disconnected        spare_00_nand0/B has no net
================  ===================================  ===============================

After a metal-only change, ``SPARE_CHECK_USED`` names a file with the
spare cells that the change uses, one name a line (release 1.4's ECO wrote
``spare_used.txt`` into its build folder, flow description, section 15).
Those cells are left out of the ties and outputs items and are held to the
item below instead, which is printed only when the file is given. Every
other rule applies to them as before.

========  ======================================================================
Item      Rule
========  ======================================================================
used      Every listed cell is a spare cell of the list. A used gate has a net
          on every input and drives at least one pin, and a used flop takes its
          D from a net that no tie cell drives.
========  ======================================================================

``make spare-check-bad-inputs`` also runs the check on the final database
with ``tests/cases/spare_check/unused_listed.txt``, which names
spare_00_inv0 as used, and passes only when it fails with "spare_00_inv0 is
listed as used but its output is open". The spare check's bad inputs on
release 1.4's ECO database are part of commit 2443f2a, whose ``make
signoff`` runs them when ``make releases-1.4`` rebuilds that release.

``make spare-list`` writes the hand-off list of spare cells
(``spare_cells.rst`` in the hand-off folder) from the final database with
``scripts/spare_list.tcl``. It gives the number of groups in each region
and one row for each spare cell, with its group, master, region, the centre
of the cell in die coordinates and the clock of each flop.
With ``SPARE_LIST_USED`` (a file of the cells that a metal-only change
used) and ``SPARE_LIST_USED_BY`` (the change), each used cell is marked in
a last column, and a table at the end gives the net on each of its signal
pins. A name in the file that is no spare cell of the database stops the
list. The clock report takes a spare flop of the database that is missing
from the spare list beside it as used, lists it with its D net under
"Spare flops in use as clk_core registers", and fails if it is not a
clocked clk_core register. The bad inputs of both are given in section 9.

The committed ``doc/spare_cells.rst`` and ``doc/clock_report.txt`` are
release 1.4's, written this way from the ECO's database with its
``spare_used.txt`` by ``make eco2-handoff`` of commit 2443f2a (run 29).
``make releases-1.4`` runs that commit's ``make signoff``, which writes
them again in ``build/releases_1_4/src/build/eco2/grackler/handoff/``.
