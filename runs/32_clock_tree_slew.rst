..
   =============================================================================
   32_clock_tree_slew.rst     Clock tree sized for slew, trial through CTS
   =============================================================================

===================================
Run 32: clock tree sized for slew
===================================

1. Change
=========

The clock tree below the root buffers was rebuilt to the slew target of
the flow description's section 7.5 (0.20 ns at the slow corner), and both
constraint files set ``set_max_transition -clock_path 0.25``. The run took
the current RTL (release 1.4's function, no new clock gates) through
synthesis, placement and the clock tree stage (``7_1_tree``) at 4 threads,
and stopped there. Routing, sign-off and the final database were not run.

The trial showed two faults of the old tree besides its sizes. The tree
builder's root buffer stood 35 to 380 um from its gate for 37 of the 38
gates and the inverter, so each now drives a buffer within 25 um. The
clk_adc1 tree had a level net of 1.36 mm HPWL, whose far leaf buffer saw
0.61 ns at the slow corner. Every buffer more than 400 um from its driver
now gets a repeater halfway (22 in this run).

2. Results
==========

The clock report of ``7_1_tree`` (placement estimates, SRAM latency
included in the skew) gives the figures below, beside run 31's trial on
release 1.3's placement.

==========================  ===========  ==============  ===========
Figure                      base (r31)   leaf4_tree8     this run
==========================  ===========  ==============  ===========
insertion, slow (ns)        3.257        3.295           3.299
skew, slow (ns)             0.330        0.361           0.379
insertion, fast (ns)        1.551                        1.549
skew, fast (ns)             0.232                        0.211
clock network power (mW)    21.373       12.353          12.407
==========================  ===========  ==============  ===========

The power is ``scripts/power_trial.tcl`` with release 1.4's sign-off
activity, whose clock pad and gate activities are named as in this
netlist. The data nets of a fresh synthesis don't match it, but the clock
network takes only those two. Clock cells by master:

=================  =====  ==========
Master             Cells  Power (mW)
=================  =====  ==========
sg13g2_buf_16      31     0.892
sg13g2_buf_8       857    7.236
sg13g2_buf_4       528    3.820
sg13g2_buf_2       111    0.333
sg13g2_slgcp_1     37     0.124
sg13g2_inv_1       1      0.002
=================  =====  ==========

Spare flops: 69 of 86 joined a leaf of their tree, and 17 got a leaf
buffer of their own (43 in release 1.4).

``scripts/clock_slew.tcl`` on ``7_1_tree.odb`` with placement estimates
gave the worst pins below (func and shift alike).

=====================  ==========  ==========  ==========
Pins                   slow (ns)   typ (ns)    fast (ns)
=====================  ==========  ==========  ==========
register clock pins    0.168       0.112
SRAM clock pins        0.222       0.193
clock gate pins        0.264       0.244
clock pad outputs      0.271       0.176
buffers, inverters     0.279       0.261       0.252
=====================  ==========  ==========  ==========

3. Open points
==============

The check fails on this database, with 7 pins over 0.25 ns at the slow
corner. Every one is on a net that stays as built (the row branches into
u_clock_tap0_3 to u_clock_tap3_3, the falling-edge inverter and a
calibration gate hung on row 0) or is the spi_sclk pad's output to its
new root buffer, 250 um away. The placement estimate takes 2.49 ohm/um for
every clock wire, while the trunk routes on Metal4 and Metal5 at double
width, so these figures are an upper bound. The SRAM pins on the taps are
over 0.20 ns for the same reason. Whether the final layout passes is not
known until a routed run. The clk_adc1 tree's spread and the gates'
placement were not changed.
