..
   =============================================================================
   19_spare_floorplan.rst     Spare groups and the flow mends, dev builds
   =============================================================================

=====================================================
Run 19: spare groups and the flow mends, dev builds
=====================================================

1. Runs
=======

Release 1.2 was built from the sources of release 1.1 (commit 2a1626d) in a
scratch folder, stage by stage, with the flow of each commit from 17b0980 to
432702f. Three builds to GDS were made, each restarted from the stage that
changed, and ideas were judged at placement and global route. The third
build, with the flow of commit 432702f, was judged by ``signoff run
signoff/grackler.toml --record`` and the own checks, which renewed
``runs/signoff.csv`` (section 6).

=====  =====================================  ===========================================
Build  Flow                                   Outcome
=====  =====================================  ===========================================
A      spares, SPI clear tree, shift hold     GDS; setup +0.010 ns, functional, slow
       fix
B      A and the routed repair's setup        GDS; setup +0.079 ns, but insertion 4.244 ns
       margin                                 and skew 1.724 ns at the slow corner in the
                                              flow's report; sign-off electrical failed
                                              on fanout 9 at u_clock_tap2_2, and
                                              constrained on 8 ports with hold cut
C      B and the tree and constraint mends    GDS; figures in sections 4 to 6
=====  =====================================  ===========================================

2. Spare groups
===============

``flow/spares.tcl`` placed 86 groups after global placement (flow
description, section 6.1), 2.30% of the cell area at that point. The first
try abutted the group's cells with one site between them, and the
legalizer's padding check failed on 828 spare cells (DPL-0011), because
every cell carries one site of padding on each side. The cells now stand
two sites apart. The trunk buffers of the tree stage were then legalized
before the padding was set, and u_clock_tap2_3 came to stand beside a
fixed group without its padding, so the tree stage sets the padding before
its first legalization.

A lone first stage at the end of a chain was moved one place up by the
stitcher, which left chain 7 ending on spare_08_flop, a spare flop whose D
is tied and which therefore counts as a first stage (floorplan check,
FAIL). The stitcher now moves the last unit that is not a lone first
stage to the end.

3. Shift repair
===============

The hold paths of the 1.0 database after the tree were read in shift mode
at the fast corner, with each delay cell of the shift repair traced to its
endpoint. 1,605 endpoints lay under the margin of 0.15 ns.

==================================================  ==========  =====  ===========
Endpoints                                           Under 0.15  Under  Delay cells
                                                                0
==================================================  ==========  =====  ===========
D, from a register of another clock                 548         467    1,120
SCD, from the previous flop of the chain            687         0      649
D, same clock                                       202         0      183
SRAM address and data pins                          152         0      150
SCD at a chain head, from the scan input port       7           7      38
D, from an input port                               9           1      12
==================================================  ==========  =====  ===========

The crossing paths run from the ADC and SPI registers to clk_core, for
example ``u_core.u_adc0.hold_word[87]`` to ``sample_q[87]/D`` at -0.745 ns.
No flop takes D in shift mode, and the functional constraints give these
clock pairs no hold check, so the shift constraints now cut their hold
from registers (specification, section 16.4). Every same-clock endpoint lay
between 0.080 and 0.150 ns, because the functional session had already
repaired them to 0.08 ns. The chain links need at most 0.07 ns, from
clock skew between leaves, yet each took a whole delay cell. The shift
repair now uses the functional margin of 0.08 ns.

=====================  ===========  =======
Shift repair           Release 1.0  Build C
=====================  ===========  =======
delay cells inserted   2,176        46
=====================  ===========  =======

The 589 delay cells of run 12 were a miscount. The repair resets its count
of inserted buffers whenever it backs an insert out, and run 12's database
holds 2,250 delay cells from that stage (2,430 inserts, 180 backed out, the
last back-out at insert 1,841).

4. Clock tree
=============

Build B's flow report at the final database read an insertion delay of
4.244 ns at the slow corner:

.. code-block:: text

   u_clock_row1/X (sg13g2_buf_16)                 0.191    1.544
   u_core.u_cal.u_gate.u_cell/GCLK (sg13g2_slgcp_1)
                       cap 0.188  slew 1.189       1.181    2.725
   clkbuf_0_u_core.u_cal.gated_clk/X               0.488    3.212

The tree builder had put the first buffer of the calibration tree beside
the gate, at y = 1,009 um, and a later legalization moved the gate to
y = 850 um. The hung gates are now fixed (FIRM) once legalized. The same
build hung 8 pins beside the tree root on u_clock_tap2_2, and a tap now
takes at most 7, so that no tap drives more than 8 pins.

The spare flops stand alone in their groups, so the tree stage's buffers
beside far registers rose from 22 to 78.

5. Routed repair
================

Build A ended at +0.010 ns, functional, slow, on a lane 6 accumulator
path from ``product_sum_q[6]``, a flop placed in the next channel, because
the routed repair acted only on negative slack. It now sizes every path
under 0.05 ns.

6. Results
==========

``signoff run signoff/grackler.toml -j 10 --record`` on build C passed
every check but one, and wrote ``runs/signoff.csv``. The exceptions check
failed on two hold cuts of the shift constraints, from clk_core registers
to clk_adc0 and to clk_adc1, which match no path, since only the unit
resets cross that way and test mode takes them from rst_n. Commit 07ca821
removed them, which leaves the timing as it was, and ``--record --only
exceptions`` then passed and renewed that check's figures (32 exceptions).
DRC ran with the kit's main and extra rules (3,004 s) and found nothing.
LVS matched 27 of 27. The own checks all passed.

==================================  ================  ========================
Figure                              Release 1.1       Build C
                                    (run 18)
==================================  ================  ========================
setup, functional, slow (ns)        +0.093            +0.029
hold, worst (ns)                    +0.051 (shift,    +0.070 (functional and
                                    fast)             shift, fast)
recovery, slow (ns)                 +1.916            +1.967
removal, fast (ns)                  +0.376            +0.149, spi_cs_n through
                                                      the SPI clear tree
insertion delay, slow / fast (ns)   2.819 / 1.378     2.862 / 1.366
skew, slow / fast (ns)              0.410 / 0.329     0.522 / 0.346
hold buffers, share of cell area    4.63%             1.27%
cell area (um2)                     876,831           867,788
power (mW)                          102.51            103.78
wire length (um)                    3,216,632         3,276,430
spare groups, share, farthest       none              86, 1.96%, 189.7 um
strict antenna deck                 0 markers         8 markers on one gate
                                                      pair, ratio 200.7
==================================  ================  ========================

Setup fell by 0.064 ns. The worst path runs from the SPI read address to
``u_core.u_regs.read_data[14]``, and the routed repair, which sizes only,
could not lift it to its margin of 0.05 ns. The skew rose because the
earliest pin is now a spare flop (spare_35_flop at 2.340 ns, slow), which
hangs with a buffer of its own on an upper level of a leaf tree. The latest
pin is the calibration multiplier's product register at 2.862 ns, 0.043 ns
later than in release 1.1. Removal at the fast corner is now set by
spi_cs_n into the SPI slave through the SPI clear tree, which is shorter
than the buf_1 chains of design repair. Power rose by 1.3 mW, of which the
spare cells take 0.386 mW (nearly all at the spare flops' clock pins), and
the wire length by 2%, with the 86 fixed groups in the logic.

The strict antenna deck (``scripts/antenna_strict.sh``, outside ``make
signoff``) found 8 markers, Ant.b on Metal4 to TopMetal2 at two gate
polygons of ``u_core.lanes[7].u_lane.factor_operand_q[0]``, whose SCD pin
is the next chain link after a lane 6 flop that drives the lane 6 macro's
write data (``b_wdata[30]``). The cumulative ratio is 200.7 against 200.
Sign-off's antenna check and the kit's own deck pass. The flow puts a
diode beside each macro input pin, but not beside the other gates of such a
net. A diode beside every gate of a net into a macro would mend it, and
was not built into release 1.2, so the deck's failure stays listed.
