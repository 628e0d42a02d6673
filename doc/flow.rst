..
   =============================================================================
   flow.rst                   Grackler-ECD implementation flow
   =============================================================================

================================
Grackler-ECD implementation flow
================================

1. Stages
=========

Grackler-ECD is implemented as one flat level, ``grackler``, from its RTL to
its GDS by the project's own Yosys, OpenROAD and KLayout scripts in
``flow/``. Each stage reads the checkpoint of the stage before it and writes
its own database and constraints to ``build/grackler``, and ``flow/flow.mk``
runs the stages in order, so that a run can restart from the stage that
changed. The stages up to placement use 4 threads and the later ones 8, so
that every run repeats exactly, and each stage leaves its log, its run time
and its peak memory in ``build/grackler/logs``.

The stages are listed below in the order in which they run.

=========  ==================  ====================  ===============================================
Target     Scripts             Checkpoint            Work
=========  ==================  ====================  ===============================================
synth      synth.tcl           1_synth.v             flat synthesis to kit cells, cell count
floorplan  floorplan.tcl       2_floorplan.odb       synthesis buffers removed, core sized, rows,
                                                     tracks and pad ring
macros     macros.tcl          3_macros.odb          the 12 SRAMs placed along the data flow,
                                                     halos
scan       scan.tcl            4_scan.odb            every flop swapped to sg13g2_sdfrbpq_1
pdn        pdn.tcl             5_pdn.odb             core ring, straps and SRAM grids
place      place.tcl,          6_place.odb           global placement by wire length, spare
           spares.tcl,                               cell groups, reset trees, design repair,
           reset_tree.tcl,                           scan stitching by location, legal
           stitch.tcl                                placement
cts        cts.tcl,            7_cts.odb             clock trunk, leaf trees, balance, repair in
           shift_repair.tcl                          both modes
grt        grt.tcl             8_grt.odb             antenna cells at the macros, global route,
                                                     repair, antenna repair
route      route.tcl           9_route.odb           detailed route, antenna repair, fill cells
eco        eco.tcl             10_eco.odb            repair on the routed database in both modes
final      final.tcl           11_final.odb          final database, DEF, netlist, SPEF, reports
gds        gds.py              grackler.gds          merged GDS with seal ring and fill
=========  ==================  ====================  ===============================================

From the clock tree on, ``flow/corner_report.tcl`` times every checkpoint in
both modes at both corners, one OpenROAD session each, and writes
``reports/<stage>_<mode>_<corner>.txt`` with the worst paths beside it. A
generated clock takes its latency from whichever corners are loaded, so only
these sessions judge the forwarded clocks. Placed checkpoints are estimated
from placement, the global-route checkpoint is routed again in the session,
and routed checkpoints read the SPEF that their own stage wrote, because
extract_parasitics does not annotate the timer by itself.

Every routed stage extracts as sign-off does: with the kit's extraction
rules, the cut resistances of the technology LEF (``setRC.tcl`` lowers them
for estimates, so they are set again first), and the capacitance scaled by
the rules' spread, 1.12 at the slow corner and 0.88 at the fast one.
``write_parasitics`` in ``flow/common.tcl`` writes ``<stage>.spef`` and the
two scaled copies ``<stage>.slow.spef`` and ``<stage>.fast.spef``, and every
later session reads the copy of its corner.

2. Synthesis
============

The RTL files are those that design.json lists, read by read_slang with
``grackler`` as the top and flattened at once. Registers are named after the
nets they drive, one bit each, so that the netlist can be matched with the
RTL register by register. Every register is mapped to sg13g2_dfrbpq_1,
which has a scan twin of the same pins. Pads, clock gates, latches, delay
cells and tristate cells are never chosen by the mapper, and the pads and
clock gates in the netlist come only from the RTL's own instances and
wrappers.

ABC maps the logic with the area script of the flow tools, which maps for
delay against the 9.615 ns period and gives faster logic on this library than
the speed script. It leaves about one buffer for each logic cell, and the
floorplan stage removes them before the core is sized. The cell count in
``reports/synth_cells.txt`` therefore leaves buffers and ties out.

The netlist is written with its assign statements sorted. Yosys's
splitnets pass keeps the wires that it splits in a map ordered by their
address in memory, so the single-bit wires join the module in an order
that changes from run to run of equal inputs. The cells and their names
came out equal, but the assign statements that join aliased nets were
written in a different order in each of four runs of one commit, in one
folder or two, with address randomization off and with one parser thread
alike. RTLIL dumps after each step were equal up to splitnets and
different after it, and splitnets run on a dump read into a new process
gave equal results (run 22). No option of the pass orders its work, and
the later stages read the netlist's order, so the flow sorts the block of
assign statements that write_verilog puts at the end of the module.

3. Floorplan
============

3.1 Core and die
----------------

The core is square and sized so that standard cells and macros fill 52% of
it. The cell area is taken after the synthesis buffers are removed and with
every flop counted as an sg13g2_sdfrbpq_1 (63.50 um2 in place of 48.99 um2),
since the scan swap comes before placement. The side is rounded to a
multiple of 30.24 um, which is a whole number of sites (0.48 um) and of rows
(3.78 um). The current RTL gives the figures below, which
``reports/2_floorplan_area.txt`` restates at every run.

=====================  ============  ===========================================
Quantity               Value         Derivation
=====================  ============  ===========================================
standard cells         0.699 mm2     36,341 logic cells, 5,774 of them flops,
                                     after scan swap
macros                 1.173 mm2     the 12 SRAMs
core side              1,905.12 um   square root of (0.699 + 1.173) / 0.52,
                                     rounded to 30.24 um
utilization            51.6%         after rounding
core margin            393.12 um     13 x 30.24 um on every side
die side               2,691.36 um   1,905.12 + 2 x 393.12
=====================  ============  ===========================================

Each side of the die holds, from its edge inward, the items below. The core
margin is a whole multiple of 30.24 um, so that the rows and the routing
tracks of the core start on the same grid as the die.

============  ==========  ================================================
Item          Width (um)  Contents
============  ==========  ================================================
seal ring     70          left free for the seal ring
bond pads     70          bondpad_70x70 on every signal and supply pad
pad cells     180         sg13g2_io pads, corners and I/O fillers
core ring     73.12       two 25 um rings with 5 um gaps
============  ==========  ================================================

Rows use the kit's CoreSite. The routing tracks of Metal1 to Metal5 run at
0.48 um across and 0.42 um upward from the die origin, on the cells' own pin
grid, because the platform's tracks miss it.

3.2 Pad ring
------------

The pads are placed in the order of the Grackler-ECD chip integration notes,
section 1 (Package and pads), evenly spread along each side between the
corner cells. I/O fillers close every gap, so that no two supply pads abut.
Each pad carries a bondpad_70x70 outside it. The pad supply pins join the
VDD, VSS, IOVDD and IOVSS nets, and the core ring is tied to the core supply
pads of the north, east and south sides.

3.3 Macros
----------

The SRAMs are found by master name and numbered by the index in their
instance name, and are placed as the specification gives in section 12.4
(Macro placement), scaled to the core. The lane macros fill the lane column
over the whole core height, so that each of the four channels is

.. code-block:: text

   channel = (core side - 8 x 136.97 - 3 x 10) / 4

which is 194.84 um for the current core. Every macro keeps 10 um of free
rows on each side, and a hard placement blockage adds another 10 um along
its pin edge.

4. Power grid
=============

The grid is built before placement, from the layers of the specification's
section 14 (Power grid), as the table below gives.

=========  =========  ==========  ===========  =========================================
Layer      Shape      Width (um)  Pitch (um)   Connects
=========  =========  ==========  ===========  =========================================
TopMetal2  ring       25          (5 gap)      core supply pads, TopMetal1 ring
TopMetal1  ring       25          (5 gap)      core supply pads, TopMetal2 ring
TopMetal2  straps     4           50.4         TopMetal1 straps
TopMetal1  straps     4           50.4         Metal1 rails by via stacks, Metal5 over
                                               the SRAMs
Metal5     SRAM       2           18 per pair  VDD!, VDDARRAY! and VSS! pins on Metal4
           straps
Metal1     rails      0.44        3.78         standard cells
=========  =========  ==========  ===========  =========================================

The TopMetal1 straps run into the ring. The TopMetal2 straps stop at the
core edge, because carried into the ring they would run for 55 um beside the
13 um wide stubs that join the ring to the east and west pads, closer than
the 5 um that the PDK's rule TM2.bR asks beside a line wider than 5 um. The
strap pairs are centred on the core with at least 20 um to its edge, which
keeps the outermost TopMetal2 straps clear of the ring lines.

5. Scan
=======

Every flop is swapped to sg13g2_sdfrbpq_1 by the scan stage, which keeps its
name, its data, clock, reset and output nets, and ties its scan enable to the
core side of the scan_enable pad. The swap is a direct database edit, because
the tool's own scan_replace crashes on this kit once a grid exists.

The chains are stitched after global placement. Each flop's clock is traced
back through buffers, inverters and clock gates to its clock pad, which gives
its domain and tells the falling-edge flops, whose clock passes an odd number
of inverters. A flop whose data comes from a pad, a tie cell or another
domain is a synchronizer's first stage, and it is stitched just ahead of the
flop that it feeds. The clk_core flops are cut into 8 bands of equal flop
count from north to south, and the bands are given to chains 0 to 7 in the
order of their scan input pads from north to south. Within a band the
falling-edge flops come first, and every group is ordered along a snake of
40 um stripes that runs from its west end to its east end. The scan output
of a chain is the kept buffer ``u_core.u_scan_tail<N>``, whose input is moved
from its tie cell to the chain's last flop. No chain ends on a flop that drives a pad, because the
wire to the tail buffer would load its output. In run 35's first start
host_clk_q ended chain 7, and its 2 mm to the tail made the forwarded
host clock 1.2 ns late.

The chains are listed below with their scan pins, as the specification gives
them in section 15 (Test).

=====  ========  =============  =============  ================================
Chain  Clock     Scan input     Scan output    Flops
=====  ========  =============  =============  ================================
0-7    clk_core  adc0_data[N]   dac_data[N]    one eighth of clk_core each, the
                                               falling-edge flops at the head
8      clk_adc0  adc1_data[0]   dac_data[8]    every clk_adc0 flop
9      clk_adc1  adc1_data[1]   dac_data[9]    every clk_adc1 flop
10     clk_spi   spi_mosi       spi_miso       every clk_spi flop
=====  ========  =============  =============  ================================

``build/grackler/scan_chains.txt`` lists every chain's flops in shift order
for the scan shift simulation.

6. Placement
============

Global placement spreads the cells to a target density of 60%, with one site
of padding on each side of every cell, and is driven by wire length. The
capacity of Metal2 is derated by 0.65, Metal3 by 0.5 and Metal4 and Metal5
by 0.15. Design repair then fixes slew, capacitance and fanout, and setup
repair sizes, swaps and buffers cells against the functional constraints.
The flow leaves scan_enable free of its case analysis, so that repair
buffers its net to every scan flop.

Before any repair, ``flow/reset_tree.tcl`` builds a buffer tree on each
reset net as the specification gives in section 13.4 (Reset trees): rst_n
behind its pad, the output of each reset synchronizer and the SPI clear.
Where the clock gates' enables read the core reset, synthesis builds the
synchronizer's test-mode bypass as a short chain of gates, and buffer
removal leaves the reset net with a generated name. The reset net is
therefore found as the net within three cells of the synchronizer's second
stage that drives the most reset pins. The loads are
split by recursive bisection of their placed area into groups of at most 8,
each behind a buffer at its centre, and the trees are marked dont_touch.
Repair therefore leaves them whole, and no hold delay cell lands on a reset
trunk in either mode. The antenna repair of the later stages lifts the mark
while it places diodes and sets it again.

Timing-driven global placement is not used. On an earlier netlist its
whole-design rebuffering stopped the tool on a bounds assertion in the
timer's required-time search (RequiredCmp::requiredsSave), with one corner
or two, which is a defect of the tool and not of the netlist or the
constraints. The current netlist places in that mode, but the clk_core
worst slack after placement falls from -0.09 ns to -0.87 ns and global
placement takes over three times as long, so wire length stays the
objective (run 14 record). The chains are then stitched and the cells legalized. Clocks are still ideal at this
stage, so the slack of the forwarded clocks, which leaves out the delay of
their own pads, and the hold slack are not yet meaningful. Signals route on
Metal2 to Metal5. ``reports/6_place_regions.txt`` gives the cell density of
each floorplan region of ``flow/regions.tcl``, the regions of the spare step
(section 6.1). A region's density is the area of the cells centred in it
over its free area, which leaves out the macros and their halos. A lane
channel's density is therefore higher than in the reports of earlier runs,
which took the whole gap between the pin edges. The report also gives the
share of each lane's cells that lie in the lane channel holding its macro.

6.1 Spare cells
---------------

``flow/spares.tcl`` places the spare groups of the specification (section
12.6) right after global placement. The groups stand on the placed logic
before any repair, so that design repair buffers the scan enable net with
the spare flops on it, and before stitching, so that the stitcher chains
each spare flop in its own domain. The regions come from
``flow/regions.tcl``, which derives them from the placed macros and their
halos (10 um, and 20 um on a pin edge), so that they follow the floorplan.

A group's 16 cells stand on four rows, two sites apart for the placement
padding, in a block of 19.2 um by 15.12 um, and are fixed (FIRM), so that
legalization moves the logic around them and keeps the block whole. A cell
centre then lies at most 17 um from the block's middle.

A region's free area is the region less the macro keepouts, each grown by
half a row and half the width of the narrowest logic cell (sg13g2_inv_1,
1.44 um), since no cell centre can lie closer. ``scripts/spare_points.py``
covers each region on its own as a set cover, solved exactly by SCIP. The
candidates are the points of the row and site grid, 12 um by 11.34 um
apart, where a block stands unmoved and clear of every keepout by 1 um. The
solution is the fewest candidates such that every point of a 5 um sample
grid of the free area lies within 177 um of one, so that every free point
lies within 182 um. A check on a 1 um grid confirms it, and a point that it
misses joins the samples for another solve. Each cell of a group then lies
within 182 + 17 = 199 um of every free point of its region, inside the bar
of 200 um.

The points are committed in ``flow/spare_points.tcl``, generated by that
script, and the spare step places a group at each. Placement stops when a
point no longer fits its region, and ``make spare-points`` then derives the
points again from the area report of that placement
(``reports/6_spare_area.txt``), in about 6 minutes with four solver
processes. The three extra groups stand at the middle of their units'
placed cells (u_spi and u_regs, u_frame and u_host, u_capture), moved to the
nearest free point of that region. The counts follow.

==============  ========================  ======
Region          Free area (um)            Groups
==============  ========================  ======
ADC column      113 x 1,905               8
spine           133 x 1,905               9
lane channel    703 x 155, each           4 each
frame buffer    956 x 224, 186 x 240,     9
                65 x 240
calibration     956 x 264, 151 x 149      9
tone band       956 x 258                 8
tables          186 x 366, 266 x 366      7
north band      956 x 404                 11
extra groups    SPI slave (tone band),    3
                frame builder (frame
                buffer), sample capture
                (lane channel 1)
total                                     80
==============  ========================  ======

The narrow ADC column and spine and the rule that counts only a cell's own
region set most of the count, which is above the plan's estimate of 55 to
65. The 80 groups take 15,822 um2, 1.90% of the final standard-cell area
(833,505 um2) in run 46.

``build/grackler/spare_cells.txt`` lists every spare cell with its group,
master, region and clock, and the spare check holds the final database to
it (own checks, section 10).

7. Clock tree
=============

7.1 Trunk
---------

The core clock tree is built by ``flow/cts.tcl`` as the specification
describes it in section 13 (Clock tree). Its buffers are found and placed by
query, from the core and the lane macros, so the tree follows the floorplan
when the core changes size. Coordinates below are from the core's
southwest corner for the current core of 1,905.12 um.

The clk pad drives one root buffer 20 um inside the core's northeast corner.
From there a trunk of sg13g2_buf_16 runs west along the north band to the
spine at x = 875 um of the specification's 1,847 um core, scaled to
902.5 um, and down the spine to its centre. Runs longer than 500 um get
repeaters at equal steps. At the centre the spine splits into an upper and
a lower half, each of which feeds two row buffers. The four rows lie on the
centres of the lane channels, so that their bounds fall in the 10 um gaps
between back-to-back lane macros, which no clock wire crosses. Each row
buffer drives one branch west along its channel and one east into the east
region, and four tap buffers hang on each row at the quarter points of the
lane column and of the east region. Every path from the pad to a tap passes
the same eight buffers.

The positions that the script derives are listed below.

==================  ==============================  ============================
Item                Position (um)                   Derivation
==================  ==============================  ============================
root buffer         1,885.1, 1,885.1                20 um inside the northeast
                                                    corner
spine               x = 902.5                       875 x 1,905.12 / 1,847
rows 0 to 3         y = 234.4, 712.8, 1,191.6,      centres of the lane
                    1,670.4                         channels, from the macros
spine halves        y = 473.6 and 1,431.0           between rows 0 and 1 and
                                                    rows 2 and 3
taps                x = 225.6, 676.9, 1,153.2,      quarter points of the lane
                    1,654.5                         column and the east region
==================  ==============================  ============================

Trunk nets carry a non-default rule of 0.40 um width and 0.42 um spacing on
Metal4 and Metal5, twice the minimum. The global router keeps every clock
net that drives no register on Metal4 and Metal5, so the trunk, the taps
and the upper levels of the leaf trees route there.

7.2 Sinks and leaf trees
------------------------

Each register clock pin is moved to the tap of its row and column. Every
SRAM clock pin hangs directly on the tap net nearest its pin. The clock
gates (sg13g2_slgcp_1) and the inverter that clocks the falling-edge host
flops also hang on their tap, each moved first to the middle of its own
flops across, on the row that holds most of them, and is fixed (FIRM)
once legalized. The tree builder places a tree's first buffer beside its
gate, and a later legalization moved the calibration gate 160 um away from
that buffer, which put 1.2 ns of wire delay on the gate's output (run 19).
A tap takes at most 7 such pins beside its tree's root, within the fanout
limit of 8. The hung pins of each tap's cell, its row and column, are
sorted across and cut into the fewest groups of at most 7. A macro's clock
pins count at their middle, so that the two pins of a two-port macro,
which can lie in two columns, share a cell and a group and both ports see
one edge. The group whose middle lies nearest the tap stays on it, and
each other group gets a twin of the tap
(``u_clock_tap<row>_<column>_twin<n>``), an sg13g2_buf_16 on the same row
net at the group's middle that drives that group only. A row buffer drives
at most 8 taps and twins, and a row that needs more gets a second row
buffer beside the first on the same half of the spine
(``u_clock_row<row>_extra``), which drives the further twins at tap level.
No tap net thus reaches into another column, where its far pins would miss
the clock-path limit. Run 46 has 16 twins and two second row buffers.
While the leaf trees are
built, these loads wait on the branch above their tap, and they return to
the tap afterwards.

Some lanes' flops spill over their macro into the next channel. A clock
gate whose flops beside the lane macros lie in more than one channel is
cloned before the leaf trees are built, with one copy on the row of each
further channel driving that channel's flops. Each copy shares the gate's
inputs and hangs on a tap of its own row. Without the copies, the tree
builder put a gate's upper buffers over the macros, and its branches
crossed them with runs of 400 to 500 um (run 13 record).

The ADC and SPI clock pads each drive a root buffer (sg13g2_buf_8, with
half the input capacitance of an sg13g2_buf_16) placed 20 um inside the
core edge that faces the pad, and their trees are built below it. Where an
SRAM stands at that point, the root stands 15 um beside the macro, on the
side nearer the pad along the edge, since the macro takes the lower metals
and the pad's wire would go round it. The spi_sclk pad, above the lane 0
macro, has the longest wire, and its output edge is 0.229 ns at the slow
corner in run 46. The ADC receivers' hold gates hang on these roots. Each is
moved to the middle of its flops and gets a tree below it and a buffer
beside it like a clk_core gate, since a gate that drove its 32 flops
directly gave them 1.35 ns of slew at the slow corner (run 34). The tree builder had put these roots up to 1 mm from their pads,
so that the pads' outputs took about 0.39 ns at the slow corner.

clock_tree_synthesis then builds a tree below every tap net, every gated
net and every local root, with sg13g2_buf_4 leaves, sg13g2_buf_8 for the
root and every upper level, clusters of at most 8 sinks within 100 um, and
buffers at most 200 um apart. The sizes are derived in section 7.5. The tree builder
still leaves a few top-level buffers driving 16 buffers of the next level,
so every clock net of more than 8 loads is then split into groups of at
most 8 along its longer side, each behind an sg13g2_buf_8 of its own. That keeps
every clock driver within the kit's fanout limit of 8, and delays the whole
level alike. The ADC and SPI clocks get trees of their own from their pads
in the same run.

A clock gate of more than 300 flops, or of 64 flops or more spread over
more than 600 um, is split before the trees are built, in halves and
halves again until no gate is left of either kind. In release 2.0 the
calibration gate (288 flops over about 690 um) and its store read gate (64
flops along 740 um of the macro's pin edge) are split, since their five
levels deep trees came 0.5 ns after the median flop (run 34). Only the
calibration gate, with 903 flops, is that large, and it becomes four gates
of 225 and 226 flops. Its single tree was one level deeper and twice as
wide as the others, and its far leaves were the latest clock pins of the
chip in run 21 (2.868 ns at the slow corner, 0.32 ns after the mean). Each
copy of the gate shares its inputs, the flops are divided at their median
along the longer side of their box, and each gate stands at the middle of
its own part and hangs on its tap like the other gates.

The spare flops stay off the trees while they are built. Each stands alone
in its group, and the tree builder hung such a flop on an upper level,
where spare_35_flop was the earliest pin of the chip in run 21 (2.347 ns
against a mean of 2.544 ns). Once the trees are built, each spare flop
joins a leaf of its own clock's ungated tree that drives fewer than 8 pins
and has a sink within 150 um of the flop, the nearest such leaf first.
Every tap tree belongs to clk_core's ungated tree. The distance is taken to
the leaf's sinks, since that is the wire the flop adds. A spare flop with
no such leaf gets an sg13g2_buf_4 of its own beside it
(``u_clock_spare_leaf_<n>``). The buffer of a clk_core flop hangs on the
nearest tap or twin of the flop's row that has room within 300 um, or else
on a new twin at the flop, and is then a root of the balance below like
any tree on a tap. The buffer of a flop of another clock hangs on the
parent net of the nearest leaf. The flop thus sees a short wire, where a
buffer beside the nearest leaf's buffer could stand 800 um away in a lane
channel of gated flops. Run 46 gives 28 of the 80 spare flops a buffer of
their own. A leaf of a shallow tap tree is still
early, so after the balance below a clk_core spare flop that arrives more
than half a chain stage before the median core flop gets a chain ahead of
its own clock pin.

The tree builder places a gate's root buffer in the middle of its flops,
35 to 380 um from the gate, and only 1 of the 38 gates and inverters of
the current netlist had a buffer beside it. Every clock gate and the
falling-edge inverter therefore gets an sg13g2_buf_8 within 25 um
(``u_clock_gate_<n>``) that drives the tree's root, unless the tree
builder's root already stands there. A level of a tree can also reach a
cluster far from the others. Every buffer below a root buffer that stands
more than 400 um from its driver gets an sg13g2_buf_8 halfway
(``u_clock_repeater_<n>``), until none does. The clk_adc1 tree, whose
flops spread over 1.3 mm, takes most of them. The buffers beside far
registers below come after this step and are not split, which keeps the
far ADC registers within the port skew limit of 0.5 ns: with both split
into runs of at most 400 um (run 40), a far clk_adc1 port register came
0.554 ns after the mean of the port registers at the slow corner.

The tree builder can leave a register that placement put far from the rest
of its tree, such as a lane's readout register beside the frame builder, on
a net of an upper level at the end of 500 um of wire; run 09 measured 226 ps
of slew at such a clock pin at the typical corner, against 150 ps. Every
register sink more than 300 um from its net's driver therefore gets an
sg13g2_buf_4 of its own beside it (``u_clock_near_<n>``), before the
balance below. A register more than 600 um away gets an sg13g2_buf_8
halfway instead, since the input of a buffer beside it at the end of a
run of about 1 mm saw 0.261 ns at the slow corner (run 42). The spare flops' own leaf buffers are left out of that
step, because each drives a single pin.

7.3 Balance
-----------

The macros sample their inputs about 0.80 ns after their clock pin at the
slow corner (specification, section 11), so the SRAM pins on the taps set
the target. The balance is computed at the slow corner, with the
platform's estimate for clock wires, which stands for the leaf nets. It
proceeds in four steps.

1. Taps that arrive early by more than half a chain stage get a chain of
   sg13g2_buf_2 (about 0.14 ns each) ahead of their buffer.
2. The latest SRAM arrival with its internal latency is the target. A tree
   whose flops arrive, at the middle of their spread, more than half a tap
   stage after the target is moved up to the row branch above its tap,
   while that branch drives fewer than 8 pins. The latest trees take the
   free places first.
3. Every tree whose middle is early by more than half a chain stage gets a
   chain in front of its root, in up to six passes.
4. Every clk_core spare flop early by more than half a chain stage against
   the median core flop gets a chain of its own.

7.4 Repair after the tree
-------------------------

The mode's constraints are read again with ``::clock_tree_built`` set, and
clocks are propagated. Setup and hold are repaired at both corners in one
session, with a hold margin of 0.08 ns and hold buffers limited to 10% of
the cell area, and the cells are legalized. A second session,
``flow/shift_repair.tcl``, repairs the same database against the shift
constraints, whose scan inputs and test-mode resets the functional session
does not time, with the same hold margin of 0.08 ns.

The shift repair put 2,176 delay cells on the 1.0 database. Read at the
fast corner on its input (run 19), half of them held D paths from a
register of one clock to another (clk_adc0, clk_adc1 and clk_spi to
clk_core, and clk_core to clk_spi) to the tester's common edge. No flop captures D in shift mode,
and the functional constraints give these pairs no hold check, so the
shift constraints now give them none either, and ports keep theirs. The
other half repeated, at a margin of 0.15 ns, the functional session's
repair at 0.08 ns of the paths that both modes time. With both changes the
shift repair adds 46 cells. Run 12's count of 589 was the tool's: it
resets its count of inserted buffers when it backs one out, and run 12's
database holds 2,250 delay cells from that repair.

The flow's own functional sessions leave out the paths below, which
``flow/func_exceptions.tcl`` names. The committed constraints are not
changed, and ``corner_report.tcl`` and sign-off time every one of these
paths.

============================  ==================  ===========================================
Paths                         Left out of         Reason
============================  ==================  ===========================================
to dac_data, host_data,       functional repair   with both corners loaded, the latency of
host_valid, from host_stall                       clk_dac and clk_host mixes them
============================  ==================  ===========================================

Two exceptions that concern scan stand in the committed constraints
themselves, so that the flow and sign-off time them alike:

* In functional mode the paths from adc0_data to the SCD pins of the clk_core
  chain heads are bounded to one clk_adc0 period (15.625 ns) instead of the
  core period that bounds the other clk_adc0 paths. scan_enable is held low,
  so SCD passes no functional value, and the hold delay that shift mode
  needs on these pins fits the longer bound.
* In shift mode the paths from a register of one clock to another clock
  have no hold check, as above.
* In shift mode the path from host_stall to the D pin of the host port's
  stall register is false. scan_enable is held high, so that register takes
  its scan input, and the tester's zero hold would otherwise put about
  1.6 ns of delay on a path whose functional setup has about 1.7 ns. The
  scan shift simulation toggles host_stall with every shifted bit and
  requires every chain to shift unchanged (section 10).

7.5 Buffer sizes and clock slew
-------------------------------

Every pin below the root buffers is built for at most 0.20 ns of
transition at the slow corner (1.08 V, 125 C). Transitions there are about
1.55 times the typical ones, so the clock pins stay near 0.13 ns at the
typical corner against sign-off's 0.15 ns. The trunk, branches and taps
keep their sg13g2_buf_16. The figures below are read from the kit's
Liberty (``sg13g2_stdcell_slow_1p08V_125C``) at an input transition of
0.20 ns, the largest that the tree allows, as the worse of rise and fall.

==================  ===============  ==========================
Cell                Input cap (fF)   Load at 0.20 ns out (fF)
==================  ===============  ==========================
sg13g2_sdfrbpq_1    2.75 (CLK)
SRAM clock pin      3.79
sg13g2_slgcp_1      4.61 (CLK)       29.3 (21.1 at 0.15 ns)
sg13g2_buf_2        2.45             59.2
sg13g2_buf_4        3.46             115.3
sg13g2_buf_8        8.00             235.6
sg13g2_buf_16       15.92            468.5
==================  ===============  ==========================

Clock wires are estimated at 0.145 fF/um, and sign-off extracts 1.12 times
the nominal capacitance at the slow corner, so 0.162 fF/um is used. Each
kind of net then has the load and driver transition below, at the slow
corner and, for the same net, at the typical one. These are the driver's
own figures. The wire's resistance adds to them at the far pins, which the
margin up to 0.20 ns covers and the own check measures.

=============================  ===============  =========  =========  =========
Net                            Driver           Load (fF)  Slow (ps)  Typ (ps)
=============================  ===============  =========  =========  =========
leaf, 8 registers, 175 um      sg13g2_buf_4     50.4       107        64
leaf, 8 registers, 175 um      sg13g2_buf_2     50.4       173        102
tree, 8 leaf buffers, 500 um   sg13g2_buf_8     108.8      107        64
tree, 8 leaf buffers, 500 um   sg13g2_buf_4     108.8      190        112
tree, 8 tree buffers, 500 um   sg13g2_buf_8     145.1      133        79
gate, one buffer, 25 um        sg13g2_slgcp_1   12.1       98         58
gate, 16 leaf buffers          sg13g2_slgcp_1   55.4       361        210
repeater, 400 um               sg13g2_buf_8     72.9       82         49
=============================  ===============  =========  =========  =========

A leaf cluster of 8 sinks within 100 um has about 175 um of wire. An
sg13g2_buf_2 leaf comes within 27 ps of the target before the wire's own
delay, so the leaves are sg13g2_buf_4, and a cluster stays at 8 sinks,
the kit's fanout limit. A tree net of 8 loads spans up to about 500 um
with buffers 200 um apart, which an sg13g2_buf_4 meets only without its
wire's resistance, so the root, the upper levels, the split buffers, the
gate buffers and the repeaters are sg13g2_buf_8. A clock gate drives only
its own buffer, because it reaches 0.15 ns at about 21 fF.

The clock pads can't be sized. sg13g2_IOPadIn falls in 0.208 ns at the
slow corner at its table's smallest load of 24 fF, whatever its input
transition, and in 0.248 ns at 48 fF (``sg13g2_io_slow_1p08V_3p0V_125C``).
A root buffer of 8.0 fF near the pad's inner edge keeps the load between
the two figures. Both constraint files therefore set
``set_max_transition -clock_path 0.25`` on every clock, which admits the
pads' outputs and leaves 0.05 ns above the tree's target for routed wires
longer than their estimate. The nets of the clock ports themselves are
driven by the board's driver that the constraints give, and are not part
of the tree.

OpenSTA keeps a clock-path limit but does not apply it to propagated
clocks, so ``scripts/clock_slew.tcl`` measures it. On the final database,
with sign-off's extracted SPEF of each corner (or the flow's own beside the
database), it reads the transition at every pin of every clock net that
the timer takes as a clock pin: pad outputs, buffers, inverters, delay
cells, gates, multiplexers, and register and SRAM clock pins. It runs one
session for each mode (func, shift) and corner (slow, typ, fast), takes
the smallest limit that the mode's constraints set, prints the worst pins,
and fails where any pin is over. ``make clock-slew`` runs it, and
``make clock-slew-bad-inputs`` shows that it fails with a limit of
0.10 ns read after the constraints and on a copy of the final database
where one leaf buffer also drives the register farthest from it.

8. Routing
==========

8.1 Global route
----------------

The SRAMs' abstracts carry antenna areas, but the router and the kit's
antenna deck both credit a net that reaches a macro with a driver that only
a higher metal joins. ``flow/grt.tcl`` therefore places an sg13g2_antennanp
beside every input pin of every net that touches an SRAM pin and is not
tied, the SRAM's own inputs and every gate on the net alike, and legalizes
them. Until release 1.2 only the SRAM input got a diode on a net into a
macro, and the stricter antenna deck found a ratio of 200.7 against 200 at
the scan input of a lane flop on such a net (run 21). The same pass runs
again after the repair on global-route parasitics, and gives a diode to
every pin that it has not seen before, such as a repair buffer that lands
on such a net. Legalization moves many diodes some way from their pins, and
every diode at a macro pin out of the halo, so a pin that had its diode is
not given another.

Global routing uses Metal2 to Metal5 for signals, with the capacity of
Metal2 derated by 0.65, Metal3 by 0.5 and Metal4 and Metal5 by 0.15, as at
placement. Runs are judged here, before detailed routing: the route must
have no overflow. Design repair and setup and hold repair then run on the
global-route parasitics, the moved cells are routed again incrementally,
and repair_antennas inserts diodes where the router's antenna check still
finds a violation or a ratio within 10% of its limit
(``-ratio_margin 10``), since the router's check passes ratios that the
stricter antenna deck of the own checks finds just over 200. A long net in a crowded region extracts at up to three
times the capacity that the global route estimates for it, so slew and
capacitance are repaired with margins of 40% and setup with a margin of
0.4 ns. This is the last stage at which buffers are added for setup.

The platform's layer estimate also falls short on long nets as a whole. On
run 24's build, the 133 sampled nets of over 0.08 pF extracted with 25%
more wire capacitance at the slow corner than this stage estimated for
them, and detailed routing left paths of the register file's read
multiplexer and of the frame builder 0.6 to 1.2 ns slower than global
routing had seen them, more than the routed repair can win back by sizing.
The design and setup repair of this stage therefore run with the
capacitance of Metal2 to Metal5 raised by 25%, and hold repair and the
stage's reports with the platform's estimate.

8.2 Detailed route
------------------

``flow/route.tcl`` routes the design with 8 threads. Up to three rounds of
antenna repair and routing follow, while the router's check finds a
violation or a ratio within the margin of 10% gets a diode
(``repair_routed_antennas`` in ``flow/common.tcl``). In run 46 the three
rounds added 32, 2 and 4 diodes, and the routed repair (section 9) found
no ratio within the margin.
Plain fill cells (sg13g2_fill_1 to sg13g2_fill_8) close the rows after
routing. The kit's decap cells are not used, because they break the rule
M1.b beside some neighbours. The checkpoint is written before extraction,
which changes the routed wires in memory, and the extracted parasitics go
to ``9_route.spef`` and its two scaled copies.

9. Repair on the routed database
================================

``flow/eco.tcl`` repairs the routed database when the functional session,
and then the shift session, finds a setup slack under 0.05 ns, a negative
hold slack, or a core pin over its slew or capacitance limit. Setup is
repaired up to that margin, since a path left a few picoseconds above zero
has nothing for sign-off's extraction to take (run 19 ended at +0.010 ns
without it). It reads the scaled parasitics of
the stage before, removes the fill cells, repairs setup by sizing and hold
by buffers, and legalizes with every unchanged cell locked. Setup buffering
and repair_design are left out, because both need a route tree for each
net, and the routes restored from a routed database miss the pins inside
the macros (RSZ-0074). Slew and capacitance misses, SRAM input pins among them, are mended
instead by ``size_up_drivers``: each miss has the driver of its net sized
up one step in its own family, in up to four rounds, and a driver whose family has no
larger drive (sg13g2_a22oi_1, sg13g2_o21ai_1) gets a sg13g2_buf_8 beside it
that drives the net. The pads' board-facing pins are not counted, because
sign-off holds them to their delay tables. ``reports/<stage>_sized.txt``
lists every change. A dont_touch cell, or the driver of a dont_touch net
(a reset tree, a spare tie), is left as built and listed. Because the
reset trees are dont_touch, hold repair leaves a removal miss at a reset
pin as it is. The tree buffer that drives each reset pin with less than
20 ps of removal slack on the extracted wires therefore gets an
sg13g2_dlygate4sd3_1 ahead of it (``u_eco_removal_<n>``); on run 35's
routed database three such cells took the SPI clear from -0.003 ns to
+0.028 ns at the fast corner. Every net on a new, resized or moved cell loses its
wires, and these nets alone are routed again, globally and then in detail.
The antenna rounds of section 8.2 follow, two at most. Fill cells are
placed again afterwards. A round that finds nothing to repair leaves the
routing as it is.

10. Final database and GDS
==========================

``flow/final.tcl`` writes ``11_final.odb``, which sign-off reads, its DEF,
netlist and SPEF, the clock report and ``reports/11_final.txt`` with the cell
area, the share of hold buffers and the antenna count.

``flow/gds.py`` streams the final DEF with KLayout and merges the kit's
standard cells, pads, bond pads and SRAMs. The LEF and layer-map paths are
given in full, because the technology file would count them from the DEF's
folder and lose the vias. The kit's seal ring cell is drawn to the die edge
and flattened into the top cell. Fill is then drawn in the top cell, inside
the seal ring and off the bond pads, as the table below gives. The 2 x 5 um
bars alone left Metal2 at 33% of the die, under the kit's limit of 35%,
because the wiring leaves gaps too narrow for them.

=================  =================================  ==================  ==========
Layers             Shapes                             Kept off            Clearance
=================  =================================  ==================  ==========
Activ, GatPoly     3.4 um Activ squares with a 5.0 x  every cell outline  2.0 um
                   1.4 um GatPoly bar across each,
                   on a 4.6 um pitch, columns
                   staggered by half a pitch
Metal1 to Metal3   2 x 5 um bars along the routing    other metal, the    0.42 um
                   direction, then 1 x 5 um bars,     macros
                   then 1 um squares on two lattices
                   half a pitch apart, 0.42 um apart
Metal4             2 x 5 um bars, 0.5 um apart        other metal, the    0.5 um
                                                      macros
Metal5             2 x 5 um bars, 0.5 um apart        other metal         0.5 um
TopMetal1,         5 x 10 um bars, 3 um apart         other metal         4.9 um
TopMetal2
=================  =================================  ==================  ==========

Every fill lattice starts at the die origin, so that the fill lies on the
manufacturing grid. KLayout's own choice of origin for each polygon left
over a million fill shapes off the grid.

The kit's filler script is not used, because its Activ and GatPoly step
runs for far too long on a die of this size. The fill is drawn with
KLayout's fill_region instead, and the density that results is given in the
run records.

11. Sign-off
============

``make signoff`` builds whatever is out of date from the RTL to the GDS,
runs ``signoff run signoff/grackler.toml`` into ``build/signoff/grackler``
and then the project's own measurements through ``make own-checks``, which
fails when ``scripts/own_checks.sh`` is missing. Meanwhile the stricter
antenna deck runs in the background on every GDS of the run and on its copy
without antenna diodes, and its results are printed at the end (own checks,
section 9). Every part always runs, and the target fails if any does.
``SIGNOFF_ARGS=--record`` makes sign-off write its main figures to
``runs/signoff.csv``. ``make picture`` draws the final layout into
``build/grackler/layout.png``, and ``make congestion`` the global-route
congestion map of ``8_grt.odb`` into ``build/grackler/congestion.png``, with
OpenROAD's viewer offscreen.

Run 16, a complete ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout of commit a58d92e, took 48 minutes on 15 cores and ended SIGNOFF
PASS with nothing open. That commit is release 1.0
(``runs/16_release.rst``). ``--record`` and ``--release`` can't be given
together, so ``runs/signoff.csv`` is written by a run of its own (run 15)
before the release run compares with it.

Run 18, a complete ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout of commit af77e1b, built and signed off both releases in 91
minutes on 15 cores: release 1.0 as in run 16, then the ECO of release 1.1
on its database (section 14). Both configurations ended SIGNOFF PASS with
nothing open, and that commit is release 1.1 (``runs/18_release_1_1.rst``).
The figures of ``grackler_eco1``, the sign-off configuration of release 1.1
in that commit, come from run 17 in ``runs/signoff.csv`` of that commit.

Run 21, a complete ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout of commit 4128d23, built and signed off release 1.2
(``runs/21_release_1_2.rst``). Its figures in ``runs/signoff.csv`` were
written by run 19 from build C, whose flow the release commit holds. The
make target ``releases`` rebuilds releases 1.0 and 1.1 from af77e1b (run
20).

Runs 26 and 27, two complete ``make signoff SIGNOFF_ARGS=--release`` runs
from clean checkouts of commit 14476e0 in folders of different names, built
and signed off release 1.3 side by side in 130 minutes on 15 cores. Both
ended SIGNOFF PASS with nothing open, and their GDS files have equal
digests (``runs/26_release_1_3.rst``). The figures in ``runs/signoff.csv``
were written by run 25 from the same flow.

Run 29, a complete ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout of commit 2443f2a, took 145 minutes on 15 cores. It rebuilt
release 1.3 with its committed digest and then built the ECO of release
1.4 on its database (section 15), with the GDS digest of run 28. Both
configurations ended SIGNOFF PASS with nothing open, and that commit is
release 1.4 (``runs/29_release_1_4.rst``).

12. Results
===========

Run 26 (release 1.3, commit 14476e0) gave the results below, beside run 16
(release 1.0, commit a58d92e) and run 21 (release 1.2, commit 4128d23).
Clock figures are those of the project's own clock report on the final
database, and slack is sign-off's, one mode and corner at a time with the
scaled extraction.

===============================  =========  =========  =========  =====================
Figure                           Run 16     Run 21     Run 26     Specification
===============================  =========  =========  =========  =====================
setup WNS, worst mode and        +0.093     +0.182     +0.287     at least 0
corner (ns)
hold WNS, worst mode and corner  +0.092     +0.070     +0.083     at least 0
(ns)
reset recovery WNS, slow (ns)    +1.916     +1.953     +1.941     at least 0
insertion delay, slow (ns)       2.819      2.868      2.719      at most 3.5
skew with SRAM latency, slow     0.410      0.521      0.396      at most 0.6, plan 0.3
(ns)
skew with SRAM latency, fast     0.329      0.349      0.242      at most 0.6
(ns)
global route overflow            0          0          0          none
router violations                0          0          0          none
antenna nets                     0          0          0          none
strict antenna deck markers      0          8          0          none
hold buffers (% of cell area)    4.64       1.34       0.77       under 10
cell area (um2)                  875,352    868,350    874,534
spare groups                     none       86         86         coverage bar 200 um
===============================  =========  =========  =========  =====================

Runs 07 to 09 missed on two groups of paths, because the shift mode's hold
and the functional mode's setup asked opposite things of the same pins:
the kit's Liberty gives the scan flop's SCD and D checks no condition on
SCE, so neither mode's case analysis removes the pin that the mode does not
use. The constraints now say so themselves (section 7.4), and both groups
meet.

13. Floorplan check
===================

``scripts/floorplan_check.tcl`` holds the placed database to the floorplan
and scan plan, and ``make check-floorplan`` runs it. Each item below prints
PASS or FAIL, and the run exits non-zero on any failure or on a database
that it cannot read. ``make check-floorplan-bad-input`` runs it on a file
that is no database and passes only when the check fails.

====================  ==========================================================
Item                  Requirement
====================  ==========================================================
square core           width and height within one row
starting utilization  52% within 2 points, with the cells added by repair left
                      out
placed utilization    at most 60%
macro orientation     every pin edge faces 175 um (lanes) or 100 um (others) of
                      free core
macro keep-outs       no standard cell within 10 um of a macro or 20 um of its
                      pin edge
pads                  at most 22 a side, in the order of the integration notes
chains                11 chains, each in one clock from its own scan input, the
                      falling-edge flops at the head, none ending on a first
                      stage, every flop in a chain, clk_core chains within 5%
signal layers         routing layers within Metal1 to Metal5, and no signal wire
                      above Metal5
TopMetal2 spacing     no two supply lines closer than 5 um beside a line wider
                      than 5 um over more than 50 um
====================  ==========================================================

14. Release 1.1 (ECO)
=====================

Release 1.1 added the counter clear of the specification (section 4.2,
Register map) as an ECO on the routed database of release 1.0. The script
``eco/eco1.tcl`` of commit af77e1b edited the release 1.0 final database,
and the final stage, GDS and views then ran on the result with the release
1.0 rules. The cells added are listed below.

==============================  =====  ==============================================
Cells                           Count  Function
==============================  =====  ==============================================
sg13g2_and2_1                   128    one at each counter flop's D pin, the old
                                       next value AND the counter's active-low clear
sg13g2_xor2_1, nor4_1, nor2_1,  17     write event, decode of the four counter
and4_1, and2_2, inv_1, nand2_2         addresses and the clear of each counter
sg13g2_buf_2                    16     one for each group of eight flops, which
                                       keeps every fanout at the library's limit of 8
total                           161
==============================  =====  ==============================================

Every cell was placed on fill sites within 100 um of its load, and no cell
of release 1.0 moved. The 237 fill cells under the new cells were removed,
so the base layers changed as well as the metal.

The 161 new nets and the 145 nets of release 1.0 that gained or lost a pin
were routed again, globally and then in detail. The 20 clock trunk nets
were routed again with them, because the router does not restore the
trunks' wide wires from their guides, and a first attempt without them left
clock_row2 at a Metal5 antenna ratio of 775. To clear its own markers the
router also ripped up and routed again 94 neighbour nets of its choice.
Sign-off counted 400 nets rerouted against a bound of 420, the sum of these
four groups, because 19 trunks came out unchanged and clock_row2 is also
one of the 94 (run 17).

``make releases`` rebuilds releases 1.0 and 1.1 from commit af77e1b. It
clones that commit into ``build/releases/src``, runs its own ``make signoff
SIGNOFF_ARGS=--release`` there, and compares the two GDS checksums with
those of run 18 in ``runs/release_gds.sha256``. The ECO's make targets, its
sign-off configuration and its scripts exist in that commit only.

15. Release 1.4 (ECO)
=====================

Release 1.4 added CONTROL bit 5, dac_offset_binary, which inverts bit 13 of
every value that the DAC output register loads (specification, sections 4.2
and 6.2). It was built from spare cells on the routed database of release
1.3, so that only the metal and via layers below TopMetal1 changed. The
scripts ``eco/eco2.tcl``, ``eco2_route.tcl`` and ``eco2_splice.tcl`` of
commit 2443f2a edited the release 1.3 final database, routed the changed
nets with every other wire held and copied their wiring back. The release 1.3 final
stage, GDS script and views then ran on the result. The spare cells used
are listed below.

==========  ===============  ===============================================
Function    Cells            Logic
==========  ===============  ===============================================
register    spare_58_flop,   D = strobe_n ? Q : write_data[5], reset by the
            spare_58_mux     core reset
reset       spare_58_buf     drives the new flop and u_core.u_regs.min_a[0],
                             taken from a reset leaf that had 8 loads
read-back   spare_59_nand0,  one active-low term of the read_data[5] tree
            spare_59_and     becomes term AND NAND(CONTROL read decode, bit)
DAC         spare_63_and,    D13 = D13 XOR (load AND bit), with the load
            spare_63_xor     strobe of the other 13 bits
==========  ===============  ===============================================

No cell was added, removed, moved or resized. The 20 nets whose pins
changed were routed again, and no other net. The first routing round left
one spacing violation at a reset leaf, and the second round took the next
leaf and routed clean. Compared with release 1.3's GDS, Metal1 to Metal5,
their vias and their fill changed only inside the box from (1735, 1255) to
(2265, 1468) um. The worst slack of the chip stayed at +0.287 ns setup and
+0.083 ns hold, and the largest loss was at dac_data_q[13], from 3.222 to
1.822 ns setup in functional mode at the slow corner. Sign-off held the
result to the configuration ``grackler_eco2`` of that commit, with the base
layers, placement, clock tree and top metals of release 1.3 frozen, and to
equivalence with the synthesis of the patched RTL (runs 28 and 29). The
changed wires are drawn in ``runs/eco2.png`` by ``scripts/eco_picture.py``,
which compares any two GDS files of a metal-only change in a window. Its
make target for release 1.4, ``eco2-picture``, was added after the release,
in commit 1995350.

``make releases-1.4`` rebuilds releases 1.3 and 1.4 from commit 2443f2a.
It clones that commit into ``build/releases_1_4/src``, runs its own ``make
signoff SIGNOFF_ARGS=--release`` there, and compares the two GDS digests
with those in ``runs/release_gds.sha256``. That sign-off also writes
release 1.4's spare list and clock report again in
``build/releases_1_4/src/build/eco2/grackler/handoff/``. The committed
``doc/spare_cells.rst`` and ``doc/clock_report.txt`` are those of run 29.
The ECO's patches, scripts, sign-off configuration and other make targets
are kept in that commit. When the function was taken into the sources,
their synthesis wrote the same netlist, byte for byte, as the synthesis of
release 1.4's patched copy.
