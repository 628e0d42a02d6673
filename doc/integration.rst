..
   =============================================================================
   integration.rst            Grackler-ECD chip integration notes
   =============================================================================

===================================
Grackler-ECD chip integration notes
===================================

1. Package and pads
===================

Grackler-ECD is placed in an 88-lead QFN with 22 leads a side and carries 83
pads. Every pad cell is from the PDK's sg13g2_io library, sg13g2_Corner cells
sit at the corners and filler cells close the gaps between pads. A
bondpad_70x70 lies outside every pad cell, between it and the seal ring, and
the instance names are those of the chip's top module.

The die is placed with its north edge toward the top of the package. Leads
are numbered counter-clockwise seen from above, from lead 1 at the north end
of the west side. Each side is divided between its corner cells into 22
equal slots, one for each lead, numbered from the west end of a horizontal
side and from the north end of a vertical side. A pad is bonded to the lead
of the slot that holds its bond pad's centre. The north and south pads are
spread evenly along their sides, so the 5 unconnected leads (NC) fall
between pads there.

The north pads are 112 um apart and the south pads 96 um, against a slot
width of 93.2 um, so six bond pads lie within 2.5 um of a slot boundary. A
move of the ring by that much moves such a pad to the next lead. The
Grackler-ECD pad list, generated from the routed database, gives every lead
with its bond pad's centre in die coordinates, and the pad list check
compares it with the database.

The west side carries the two ADC interfaces, as listed below from the north
end.

====  ====  ============  =================  ================
Slot  Lead  Pad           Cell               Instance
====  ====  ============  =================  ================
1     1     adc0_data[0]  sg13g2_IOPadIn     u_pad_adc0_data0
2     2     adc0_data[1]  sg13g2_IOPadIn     u_pad_adc0_data1
3     3     adc0_data[2]  sg13g2_IOPadIn     u_pad_adc0_data2
4     4     adc0_data[3]  sg13g2_IOPadIn     u_pad_adc0_data3
5     5     adc0_clk      sg13g2_IOPadIn     u_pad_adc0_clk
6     6     adc0_frame    sg13g2_IOPadIn     u_pad_adc0_frame
7     7     adc0_data[4]  sg13g2_IOPadIn     u_pad_adc0_data4
8     8     adc0_data[5]  sg13g2_IOPadIn     u_pad_adc0_data5
9     9     adc0_data[6]  sg13g2_IOPadIn     u_pad_adc0_data6
10    10    adc0_data[7]  sg13g2_IOPadIn     u_pad_adc0_data7
11    11    IOVDD         sg13g2_IOPadIOVdd  u_pad_iovdd_w0
12    12    IOVSS         sg13g2_IOPadIOVss  u_pad_iovss_w0
13    13    adc1_data[0]  sg13g2_IOPadIn     u_pad_adc1_data0
14    14    adc1_data[1]  sg13g2_IOPadIn     u_pad_adc1_data1
15    15    adc1_data[2]  sg13g2_IOPadIn     u_pad_adc1_data2
16    16    adc1_data[3]  sg13g2_IOPadIn     u_pad_adc1_data3
17    17    adc1_clk      sg13g2_IOPadIn     u_pad_adc1_clk
18    18    adc1_frame    sg13g2_IOPadIn     u_pad_adc1_frame
19    19    adc1_data[4]  sg13g2_IOPadIn     u_pad_adc1_data4
20    20    adc1_data[5]  sg13g2_IOPadIn     u_pad_adc1_data5
21    21    adc1_data[6]  sg13g2_IOPadIn     u_pad_adc1_data6
22    22    adc1_data[7]  sg13g2_IOPadIn     u_pad_adc1_data7
====  ====  ============  =================  ================

The north side carries the SPI port, reset, sync, the test controls and the
core clock, as listed below from the west end. clk is the last pad before the
northeast corner, next to the root of the clock tree.

====  ====  ===========  ===================  =================
Slot  Lead  Pad          Cell                 Instance
====  ====  ===========  ===================  =================
1     88    VDD          sg13g2_IOPadVdd      u_pad_vdd_n0
2     87    VSS          sg13g2_IOPadVss      u_pad_vss_n0
3     86    NC
4     85    IOVDD        sg13g2_IOPadIOVdd    u_pad_iovdd_n0
5     84    spi_sclk     sg13g2_IOPadIn       u_pad_spi_sclk
6     83    spi_cs_n     sg13g2_IOPadIn       u_pad_spi_cs_n
7     82    spi_mosi     sg13g2_IOPadIn       u_pad_spi_mosi
8     81    spi_miso     sg13g2_IOPadOut30mA  u_pad_spi_miso
9     80    NC
10    79    IOVSS        sg13g2_IOPadIOVss    u_pad_iovss_n0
11    78    VDD          sg13g2_IOPadVdd      u_pad_vdd_n1
12    77    VSS          sg13g2_IOPadVss      u_pad_vss_n1
13    76    rst_n        sg13g2_IOPadIn       u_pad_rst_n
14    75    sync         sg13g2_IOPadIn       u_pad_sync
15    74    NC
16    73    test_mode    sg13g2_IOPadIn       u_pad_test_mode
17    72    scan_enable  sg13g2_IOPadIn       u_pad_scan_enable
18    71    IOVSS        sg13g2_IOPadIOVss    u_pad_iovss_n1
19    70    VDD          sg13g2_IOPadVdd      u_pad_vdd_n2
20    69    VSS          sg13g2_IOPadVss      u_pad_vss_n2
21    68    NC
22    67    clk          sg13g2_IOPadIn       u_pad_clk
====  ====  ===========  ===================  =================

The east side carries the DAC port, as listed below from the north end.

====  ====  ============  ===================  ================
Slot  Lead  Pad           Cell                 Instance
====  ====  ============  ===================  ================
1     66    VDD           sg13g2_IOPadVdd      u_pad_vdd_e0
2     65    VSS           sg13g2_IOPadVss      u_pad_vss_e0
3     64    IOVDD         sg13g2_IOPadIOVdd    u_pad_iovdd_e0
4     63    dac_data[0]   sg13g2_IOPadOut16mA  u_pad_dac_data0
5     62    dac_data[1]   sg13g2_IOPadOut16mA  u_pad_dac_data1
6     61    dac_data[2]   sg13g2_IOPadOut16mA  u_pad_dac_data2
7     60    dac_data[3]   sg13g2_IOPadOut16mA  u_pad_dac_data3
8     59    dac_data[4]   sg13g2_IOPadOut16mA  u_pad_dac_data4
9     58    dac_data[5]   sg13g2_IOPadOut16mA  u_pad_dac_data5
10    57    dac_data[6]   sg13g2_IOPadOut16mA  u_pad_dac_data6
11    56    IOVSS         sg13g2_IOPadIOVss    u_pad_iovss_e0
12    55    dac_clk       sg13g2_IOPadOut16mA  u_pad_dac_clk
13    54    IOVDD         sg13g2_IOPadIOVdd    u_pad_iovdd_e1
14    53    dac_data[7]   sg13g2_IOPadOut16mA  u_pad_dac_data7
15    52    dac_data[8]   sg13g2_IOPadOut16mA  u_pad_dac_data8
16    51    dac_data[9]   sg13g2_IOPadOut16mA  u_pad_dac_data9
17    50    dac_data[10]  sg13g2_IOPadOut16mA  u_pad_dac_data10
18    49    dac_data[11]  sg13g2_IOPadOut16mA  u_pad_dac_data11
19    48    dac_data[12]  sg13g2_IOPadOut16mA  u_pad_dac_data12
20    47    dac_data[13]  sg13g2_IOPadOut16mA  u_pad_dac_data13
21    46    VDD           sg13g2_IOPadVdd      u_pad_vdd_e1
22    45    VSS           sg13g2_IOPadVss      u_pad_vss_e1
====  ====  ============  ===================  ================

The south side carries the host port, as listed below from the west end.

====  ====  ============  ===================  ================
Slot  Lead  Pad           Cell                 Instance
====  ====  ============  ===================  ================
1     23    VDD           sg13g2_IOPadVdd      u_pad_vdd_s0
2     24    VSS           sg13g2_IOPadVss      u_pad_vss_s0
3     25    IOVDD         sg13g2_IOPadIOVdd    u_pad_iovdd_s0
4     26    host_data[0]  sg13g2_IOPadOut30mA  u_pad_host_data0
5     27    host_data[1]  sg13g2_IOPadOut30mA  u_pad_host_data1
6     28    host_data[2]  sg13g2_IOPadOut30mA  u_pad_host_data2
7     29    host_data[3]  sg13g2_IOPadOut30mA  u_pad_host_data3
8     30    IOVSS         sg13g2_IOPadIOVss    u_pad_iovss_s0
9     31    VDD           sg13g2_IOPadVdd      u_pad_vdd_s1
10    32    VSS           sg13g2_IOPadVss      u_pad_vss_s1
11    33    host_clk      sg13g2_IOPadOut30mA  u_pad_host_clk
12    34    host_valid    sg13g2_IOPadOut30mA  u_pad_host_valid
13    35    host_stall    sg13g2_IOPadIn       u_pad_host_stall
14    36    IOVDD         sg13g2_IOPadIOVdd    u_pad_iovdd_s1
15    37    NC
16    38    host_data[4]  sg13g2_IOPadOut30mA  u_pad_host_data4
17    39    host_data[5]  sg13g2_IOPadOut30mA  u_pad_host_data5
18    40    host_data[6]  sg13g2_IOPadOut30mA  u_pad_host_data6
19    41    host_data[7]  sg13g2_IOPadOut30mA  u_pad_host_data7
20    42    IOVSS         sg13g2_IOPadIOVss    u_pad_iovss_s1
21    43    VDD           sg13g2_IOPadVdd      u_pad_vdd_s2
22    44    VSS           sg13g2_IOPadVss      u_pad_vss_s2
====  ====  ============  ===================  ================

The west side has no core supply pad. The lane column along it is fed by the
core ring and the TopMetal straps from the other three sides.

2. Supplies
===========

The chip has four rails, as the table below gives. The slow and fast columns
are the sign-off corners at 125 C and -40 C.

=====  ====  ===========  ========  ========  ====================================
Rail   Pads  Nominal (V)  Slow (V)  Fast (V)  Feeds
=====  ====  ===========  ========  ========  ====================================
VDD    8     1.2          1.08      1.32      core cells, SRAM periphery and array
VSS    8     0            0         0         core cells and SRAMs
IOVDD  6     3.3          3.0       3.6       pad ring drivers and receivers
IOVSS  6     0            0         0         pad ring
=====  ====  ===========  ========  ========  ====================================

Every signal pad switches at IOVDD levels. The static drop on each core rail
is held to the specification's limit of 3%, which belongs wholly to this chip
because it is signed off as one flat level.

3. Board connection
===================

Every output pad is sized for a board load of up to 10 pF, and timing is
signed off with 10 pF on every output and an sg13g2_buf_4 driving every input.
The output budgets at the pins are held against the forwarded clock at its own
pin (dac_clk for dac_data, host_clk for host_data and host_valid). The board
must therefore route each forwarded clock with the same delay as its data.
The ADC inputs are held against their own bit clock at its pin in the same
way. The budgets and their margins are derived in the specification, section
16 (Timing budgets).

test_mode and scan_enable must be tied low on the board for normal operation.
rst_n must be held low for the length given in the specification, section 10
(Reset lengths and port states).

4. Hand-off views
=================

The hand-off views are built by ``make views`` from the final database of the
routed chip and written to the views folder of the build. The standard cells,
pads and SRAMs are referenced by name and are taken from the PDK. The table
below lists the views.

=======  ======================  ================================================
View     Files                   Contents
=======  ======================  ================================================
GDS      grackler.gds            The whole chip with pad ring, bond pads, seal
                                 ring and fill, as checked by DRC and LVS
LEF      grackler.lef            Abstract of the chip with its die outline, one
                                 TopMetal2 pin per bond pad and obstructions
Liberty  grackler_slow.lib,      Timing model of the chip in functional mode at
         grackler_fast.lib       the slow and the fast corner, written from the
                                 routed database with that corner's extracted
                                 parasitics and the clocks propagated through
                                 the tree
Netlist  grackler.v              Verilog netlist of the routed chip with pads,
                                 SRAMs, scan chains, clock tree and antenna
                                 diodes, without supply ports
SPEF     grackler_slow.spef,     Parasitics of the routed chip, one file for
         grackler_fast.spef      each extraction corner
SDC      grackler_func.sdc,      Constraints for functional mode and for scan
         grackler_shift.sdc      shift mode, as the final database is timed,
                                 with propagated clocks
=======  ======================  ================================================

The LEF outline is the die, 2691.36 um square, with the seal ring inside it.
Each of the 55 signal ports has one 70 um bond pad as its pin, and VDD, VSS,
IOVDD and IOVSS have 8, 8, 6 and 6 bond pads as INOUT pins. The core ring
and straps are obstructions, not pins. Seal ring and fill cover the die to
its edge on every metal layer, so Metal1 to TopMetal1 are obstructed over
the whole die and TopMetal2 everywhere except on the bond pads.

The netlist leaves out the fill, pad filler and corner cells, which carry
supplies only, and the bond pads. A bond pad is a TopMetal2 square without a
timing view that joins its pad cell only through the port net, and it is
held in the GDS and the LEF. The SPEF files scale capacitance through their
C_UNIT line, by 1.12 at the slow corner and 0.88 at the fast one, as
sign-off extracts.

Each timing model is written in a session that loads its own corner alone,
because with both corners loaded the fast model would carry the slow
clock-to-output delays and hide hold misses at the next level. The models
are written without the board's driving cell, which would otherwise be
counted into every arc. test_mode and scan_enable are held low and have no
arcs. dac_clk and host_clk are modelled as outputs with a clock-to-output
arc from clk, so the next level must define clk_dac and clk_host on these
pins as the functional constraints do. The supplies are pg_pins at the
corner's voltages.

``make views-readback`` reads every view back with the tools that
integration uses. The GDS is opened in KLayout, the LEF and the netlist are
read into OpenROAD with the PDK's LEFs and Liberty, and the models, netlist,
SPEF and constraints are read into OpenSTA. Each worst slack must equal the
flow's own report of the final stage, and every sampled clock-to-output
delay of the fast model must be shorter than that of the slow one. The
tables below give the results for run 26 (release 1.3, commit 14476e0),
first the timing of the chip from its netlist, SPEF and constraints.

==========  ======  ======================  =====================
Mode        Corner  Worst setup slack (ns)  Worst hold slack (ns)
==========  ======  ======================  =====================
Functional  Slow    0.287                   0.189
Scan shift  Fast    3.055                   0.083
==========  ======  ======================  =====================

The models give the following delays from clk, or from spi_sclk for
spi_miso, to the output pins at a 10 pF load. They include the clock tree
and the pads.

============  =========  =========
Pin           Slow (ns)  Fast (ns)
============  =========  =========
dac_clk       7.293      3.127
dac_data[0]   7.570      3.229
host_clk      7.336      3.186
host_data[0]  7.208      3.157
spi_miso      6.580      2.856
============  =========  =========

Releases 1.0 and 1.1 keep the views of their own databases, which ``make
releases`` builds from commit af77e1b. Releases 1.2 and 1.3 have release
1.0's pins, so their LEF, the pins of their models and their constraints'
ports are those of release 1.0. Their netlists also hold the spare cells
(section 6). Release 1.2's views are those of run 21's database. Release
1.4 has the pins of release 1.3, and its views are built from the ECO's
database by commit 2443f2a, which ``make releases-1.4`` rebuilds.

5. Clock report
===============

The clock report gives the core clock's arrivals on the routed design with
extracted parasitics, at the slow and the fast corner in functional mode. It
is written from the routed database by the project's clock report, and its
header names the run. The committed ``doc/clock_report.txt`` is release
2.3's, written from run 46's database with the spare list of section 6.
``make clock-report-file`` writes the report of the checkout's own final
database. Arrivals are measured from the clk port, so the clk
pad is included, and without the OCV derates of the constraints. The
internal latency of each macro port is read from the macro's Liberty for the
corner, as the midpoint of its address setup and hold window, by the rule of
the specification, section 11 (Memories). Every figure that includes it is
marked as an estimate. The report holds the rows below for each corner.

================  ======================================================================
Row               Content
================  ======================================================================
Internal latency  For each of the four macro types, the internal latency of each port
SRAM clock pins   For each of the 21 clock pins of the 12 macros, the arrival, the
                  internal latency of its port and their sum
Lane flop groups  For each lane 0 to 7, the number of its flops and their earliest, mean
                  and latest arrival, and the same for every clk_core flop
Used spare flops  For each spare flop that a metal-only change took into use (release
                  1.4: spare_58_flop, CONTROL bit 5), the net at its D and its arrival;
                  it also counts in every clk_core flop and in the skew
Spare flops       For each spare flop still spare, its region, its clock and its
                  arrival from the port of that clock
Insertion delay   The latest arrival at any flop or SRAM clock pin, against the
                  specification's limit of 3.5 ns
Skew              The spread of the flop arrivals and the SRAM sums together, with its
                  earliest and latest pin, against the specification's limit of 0.6 ns
================  ======================================================================

6. Spare cells
==============

The layout carries spare cells for changes in the metal layers alone
(specification, section 12.6). ``doc/spare_cells.rst`` lists every spare
cell of the released database with its group, master, region and the
centre of the cell in die coordinates, and the clock of each spare flop. Its
header names the run. The committed list is release 2.3's, written from
run 46's database, and no cell of it is in use. Release 1.4's list, which
marks the seven cells used for CONTROL bit 5 and gives the net on each of
their signal pins, stays with commit 2443f2a: ``make releases-1.4`` runs
the ``make signoff`` of that commit, which writes the list and the clock
report of section 5 again in
``build/releases_1_4/src/build/eco2/grackler/handoff/``. ``make
spare-list`` writes the list of the checkout's own final database.

A metal-only change takes its cells from the nearest complete groups in the
region of the logic it changes. Every standard cell of the core logic has a
complete group within 200 um in its own region. For each cell used, the
input is moved from its tie net to the new driver, and the open output is
joined to its loads. A group's tie cells then drive fewer inputs and stay
in place. The spare flop is already on the ungated clock tree of its region
and in its domain's scan chain, so a register bit needs only its D, Q and
reset joined. Q also feeds the next flop's scan input, which must stay
joined. The flop's reset input is tied high, and a change that needs the
unit reset moves it to that unit's reset net. The change is then routed
with every other wire held, its new loads are timed at both corners in
both modes, and the spare list and clock report are generated again.

