..
   =============================================================================
   13_lane_skew.rst           Lane clock gates cloned by channel
   =============================================================================

======================================
Run 13: lane clock gates by channel
======================================

1. Cause
========

Run 11 met the skew limit with 0.494 ns at the slow corner, and most of it
lay inside single lanes: lane 1's flops spread over 0.427 ns and lanes 4, 6
and 7 over more than 0.25 ns, where the other lanes stay near 0.1 ns. Each
of these four lanes has flops on both sides of its macro. Lane 1 has 185
flops in its own channel and 30 in the channel of lanes 2 and 3, lane 4
has 181 and 34, lane 6 has 105 and 110 and lane 7 has 207 and 8.

``flow/cts.tcl`` places every lane gate in the middle of its flops on the
row with most of them, but the tree builder then moves the gate to the
middle of the bounding box of its sinks, and for these lanes that point
lies over the macros. Legalization dropped lane 1's gate into the channel
of lanes 2 and 3 (574, 1259 um) and lane 7's into the channel of lanes 4
and 5 (529, 643 um). The upper levels of the tree were placed the same
way, so the branches to the far end of the lane's own channel crossed the
macros twice. The latest flop of lane 1 on run 11's tree database, at
placement:

.. code-block:: text

   buffer                                   fanout  wire (um)  output (ns)
   u_core.lanes[1].u_lane.u_gate.u_cell          1          6        2.444
   clkbuf_0_u_core.lanes[1].u_lane.lane_clk      2        189        2.619
   clkbuf_1_0_0_...lane_clk                      4        456        2.765
   clkbuf_3_2_0_...lane_clk                      4        394        3.167
   clkbuf_leaf_30_...lane_clk                    5         74        3.358

The earliest flops of lanes 1, 6 and 7 hang directly on a buffer of the
third level beside three buffers of the fourth (2.993 ns against 3.11 ns
and more for the rest of lane 1), which the same tree shape produced.

2. Change
=========

A gate whose flops beside the lane macros lie in more than one channel is
cloned before the leaf trees are built. The clone is placed on the row of
the further channel at the middle of that channel's flops, takes those
flops, shares every input of the original gate and hangs on a tap of its
own row, so the balance step treats it like any other gate. Five gates are
cloned (lanes 0, 1, 4, 6 and 7), and each tree then stays inside one
channel and the open strip east of the macros.

A second rule, a buffer beside every register on a branching net with more
buffers than registers, was tried with the clones. It added six buffers
and left every figure of the tree stage's clock report unchanged, so it
was dropped.

3. Result
=========

Both runs start from run 11's placement and run the clock tree, the shift
repair and global route with four threads. The baseline with the committed
script gives the same tree-stage clock report as run 11. The timing and
global-route figures of the cloned gates come from the run that also had
the dropped second rule, because the global route of the final script stopped at its
checkpoint when the shared stage scripts changed during the run. Its clock
report was written before that and agrees within 0.02 ns (skew 0.296 ns
slow and 0.170 ns fast). The spread of
the lane flops in each lane, from ``reports/7_1_tree_clock.txt``
(placement estimate) and ``reports/8_grt_clock.txt`` (global route), is
as follows.

=======  ==============  ==============  ==============  ==============
Lane     Tree, slow      Tree, fast      Global route,   Global route,
         (ns)            (ns)            slow (ns)       fast (ns)
=======  ==============  ==============  ==============  ==============
0        0.237 / 0.189   0.116 / 0.112   0.295 / 0.177   0.104 / 0.089
1        0.366 / 0.194   0.265 / 0.100   0.346 / 0.193   0.208 / 0.083
2        0.094 / 0.090   0.067 / 0.067   0.051 / 0.082   0.025 / 0.054
3        0.071 / 0.071   0.079 / 0.084   0.151 / 0.170   0.053 / 0.056
4        0.221 / 0.195   0.218 / 0.145   0.184 / 0.177   0.135 / 0.075
5        0.112 / 0.101   0.087 / 0.077   0.087 / 0.063   0.050 / 0.040
6        0.343 / 0.252   0.232 / 0.144   0.259 / 0.238   0.141 / 0.124
7        0.312 / 0.099   0.230 / 0.075   0.349 / 0.139   0.193 / 0.069
=======  ==============  ==============  ==============  ==============

Each cell gives the baseline and then the cloned gates. The totals over
every core clock sink, with the SRAMs' internal latency added, and the
repair figures are below.

=============================================  ================  ================
Figure                                         Baseline          Cloned gates
=============================================  ================  ================
tree: insertion, slow / fast (ns)              3.359 / 1.682     3.236 / 1.541
tree: skew, slow / fast (ns)                   0.399 / 0.310     0.304 / 0.185
global route: insertion, slow / fast (ns)      2.888 / 1.184     2.830 / 1.155
global route: skew, slow / fast (ns)           0.452 / 0.218     0.303 / 0.190
hold buffers, tree / shift / global route      364 / 2218 / 12   300 / 2175 / 4
hold-buffer area share, global route           4.84%             4.63%
functional setup WNS, slow, tree (ns)          -0.042            +0.018
functional hold WNS, fast, tree (ns)           +0.148            +0.147
shift setup WNS, slow, tree (ns)               +0.563            +0.549
functional setup WNS, slow, global route (ns)  +0.157            +0.419
functional hold WNS, fast, global route (ns)   +0.087            +0.074
shift setup WNS, slow, global route (ns)       +0.643            +0.702
shift hold WNS, fast, global route (ns)        +0.088            +0.074
=============================================  ================  ================

Within each gate's own tree the flops now lie within 0.02 to 0.07 ns. What
is left of the lane spread is the offset between a gate and its clone,
which the balance step sets to the SRAM target only to within half a chain
stage (0.07 ns) each, and a few registers that still get a buffer for
distance (22 against 17).

4. Outcome
==========

The clones stay in ``flow/cts.tcl``. Skew falls by a quarter to a third
at both stages, insertion delay falls slightly, fewer hold buffers are
needed and setup slack improves. Hold slack at the fast corner after
global route is 0.013 ns lower (+0.074 ns) and still positive.

Not checked: detailed route, the routed repair and the final stages were
not run, so the project's own clock report and sign-off were not run on
the new tree. The final script has no global-route database of its own,
so its timing at global route was not measured. The shift repair with four threads inserts about 2,200 hold
buffers on both databases, against 589 in run 11's run with eight threads,
and that difference was not followed up. The equivalence of the netlist
with cloned gates was not checked here.

Run 14 took the clones to the routed and filled chip, where sign-off's
equivalence, RTL match, structure and crossings pass with them, and the
project's clock report gives a skew of 0.410 ns slow and 0.329 ns fast
against run 12's 0.494 and 0.343 ns (``runs/14_reset_trees.rst``).
