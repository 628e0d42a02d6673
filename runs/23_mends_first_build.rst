..
   =============================================================================
   23_mends_first_build.rst   First build with the antenna and clock mends
   =============================================================================

=====================================================
Run 23: first build with the antenna and clock mends
=====================================================

1. Run
======

``make gds`` ran on a copy of the working tree after commit 5f9fc54, with
the diodes at every pin of a macro net, the spare flops at leaf level, and
the calibration gate split in two. Its placement equals run 22's, since
synthesis and placement did not change. The GDS was then checked by the
stricter antenna deck and the clock report was written from the final
database. Sign-off was not run on this build.

2. Antennas
===========

The first pass of ``flow/grt.tcl`` placed 1,467 diodes on the nets that
touch a macro pin, and the pass after the repair on global-route parasitics
46 more for repair buffers on such nets. A first version of the second pass
judged a pin protected by a diode of its net within 10 um and added 667,
most of them at macro pins and gates whose diode legalization had moved
away; the pass now gives each pin its diode once. The stricter antenna deck
found no marker on the GDS (16 minutes), where run 21's GDS had 8.

.. code-block:: text

   antenna_strict: PASS, no marker in .../grackler.gds

3. Clock
========

The clock report of the final database, against run 21:

=====================  =======================================  =======================================
Figure (slow corner)   Run 21                                   Run 23
=====================  =======================================  =======================================
insertion delay        2.868 ns                                 2.787 ns
skew                   0.521 ns                                 0.458 ns
earliest pin           spare_35_flop, 2.347 ns                  spare_17_flop, 2.329 ns
latest pin             calibration product register, 2.868 ns   calibration store_read_data[25],
                                                                2.787 ns
=====================  =======================================  =======================================

The split of the calibration gate took 0.08 ns off the latest pin, but the
half on the row branch still spread from 2.772 to 3.022 ns (with the
constraints' derates) over its 451 flops. Spare flops were still the
earliest pins: a leaf of a shallow tap tree, such as the one of tap 3_0,
arrives a level early, and spare_17_flop hung on a twin of such a leaf.
The next earliest pins, lane 0's flops at 2.356 ns, leave 0.431 ns to the
latest one.

Two trims of the leaves were tried on this placement at the tree stage and
on global-route parasitics, and both made the skew worse. A late leaf moved
up to the net above its parent loads that net with its wire and delays the
whole subtree, and 108 early leaves behind chains of sg13g2_buf_2 overshot
(skew 0.674 ns at global route against 0.447 ns). Neither was kept. What
was kept for the next build: the calibration gate is split until no gate
drives more than 300 flops (four gates), the latest roots take the row
branches' free places first, and a clk_core spare flop early against the
median core flop gets a chain of its own. At the tree stage these gave a
skew of 0.330 ns against 0.398 ns on run 22's tree.

4. Timing
=========

Setup failed at the slow corner by 0.161 ns after the routed repair, on
the frame builder's path from ``u_core.u_frame.lane_select[0]`` to
``u_core.u_frame.buffer_wdata[27]``. The path crosses the core between
lane channel 1 and the frame buffer, with an sg13g2_a22oi_1 driving
0.143 pF (1.88 ns slew) and an sg13g2_nand4_1 driving 0.075 pF, which the
routed repair can't size further. Global routing had left it at +0.006 ns,
against +0.243 ns in run 22's build, and detailed routing took 1.1 ns more,
as it did on run 22's build (0.6 ns). The launch and capture clocks of the
path were 0.145 ns apart in both builds.

=====================  ==========  ==========
Stage (func, slow)     Run 22      Run 23
=====================  ==========  ==========
global route           +0.243 ns   +0.006 ns
detailed route         -0.359 ns   -1.089 ns
routed repair, final   +0.182 ns   -0.161 ns
=====================  ==========  ==========

Hold passed at +0.083 ns (fast). The next build (run 24) left global
routing at +0.459 ns.
