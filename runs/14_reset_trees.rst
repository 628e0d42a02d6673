..
   =============================================================================
   14_reset_trees.rst         Reset trees and lane gate clones to sign-off
   =============================================================================

==================================================
Run 14: reset trees and lane gate clones, to GDS
==================================================

1. Run
======

A fresh clone of commit e7c9a28, with ``build/`` linked to an empty folder
and an empty HOME, ran ``make signoff`` through synthesis, every flow stage,
the GDS with seal ring and fill, and the hand-off views. The sign-off command
refused the combined flags ``--record --release`` (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``),
so ``make signoff SIGNOFF_ARGS=--record`` was run again on the same build,
which rebuilt nothing and ran the sign-off, the own checks and the read-back
of the views. The new locked limits were in force: no ``routing.top_layer``
and a die-area goal.

Sign-off failed one check. ``electrical`` found ``u_pad_test_mode/p2c`` at
1.224 ns against its limit of 1.2 ns at the slow corner, in both modes. The
routed repair had left out every pin of the pad cells, and not only their
board-facing pins. Run 15 mends that. Every other check passed (28), among them
DRC with the kit's main and extra rules (0 violations, 1,125 Pad.fR markers
inside the kit's bond pads and I/O cells not counted), LVS with 27 of 27
items, equivalence and RTL match with the cloned gates, and the 24
gate-level runs. Every own check passed, the views read back, and the
read-back and the pad-list comparison each failed on its bad input. The
second ``make signoff`` took 2,553 s, of which DRC took 2,412 s.

2. Reset distribution
=====================

Run 12's worst setup path was the recovery check at
``u_core.u_capture.adcs[1].sample_q[114]/RESET_B`` from
``u_core.u_reset_core.stage2``, through ``hold12875`` (sg13g2_dlygate4sd3_1,
2.36 ns at the slow corner) and six sg13g2_buf_1 fanout buffers, with
+0.047 ns. The delay cell is not in ``7_1_tree.odb`` and is in ``7_cts.odb``,
so the shift-mode repair of ``flow/shift_repair.tcl`` put it there. In shift
mode test_mode is high, and rst_n reaches all 1,726 reset pins of
u_core.core_rst_n through the synchronizer's bypass gate. The shift
constraints timed rst_n as a port with a minimum input delay of 0 against
the tester clock, so the removal check at the fast corner failed at the
first load of the shared net:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk_core)
   Endpoint:   u_core.u_host.host_clk_q$_DFF_PN0_ (removal check, fast)
      1.463   data arrival time  (pad, fanout11365, bypass gate, wire8320, fanout8033)
      1.515   data required time (clock 1.623, uncertainty 0.05, removal -0.158)
     -0.052   slack (VIOLATED)

With its hold margin of 0.15 ns, the repair buffered the trunk of the net
right after the bypass gate, and every functional reset path then carried
the delay. The fanout chains of buf_1 came from ``repair_design`` at
placement, which mends fanout without regard to place.

rst_n is held high through every shift and changes only while the tester
clocks are stopped, so the shift constraints now take it as an asynchronous
input, bounded by a 40 ns ``set_max_delay -ignore_clock_latency`` with no
removal check, as the functional constraints do with one core period. The
scan shift simulation asserts that rst_n is high at every shift edge, and
fails when ``+reset_low`` pulls it low. ``flow/reset_tree.tcl`` then builds a
buffer tree on each reset net right after global placement, found from the
rst_n pad and from each synchronizer's stage2 register, by recursive
bisection into groups of at most 8:

.. code-block:: text

   reset tree u_core.core_rst_n         1726 loads, 3 levels below the root
   reset tree rst_n_core                  70 loads, 2 levels below the root
   reset tree u_core.adc0_rst_n            7 loads, 0 levels below the root
   reset tree u_core.adc1_rst_n            7 loads, 0 levels below the root
   reset tree buffers: 262

The trees are dont_touch, so no repair adds to them. The worst recovery path
is now the falling-edge host register, half a period after the release:

.. code-block:: text

   u_core.u_reset_core.stage2/CLK                       2.880
   _71157_ (inv_1), _71158_ (bypass gate)
   u_reset_tree_u_core_core_rst_n_root/X  (buf_16)      3.836
   u_reset_tree_u_core_core_rst_n_2_2/X   (buf_16)      4.249
   u_reset_tree_u_core_core_rst_n_1_13/X  (buf_8)       4.627
   u_reset_tree_u_core_core_rst_n_0_113/X (buf_4)       4.943
   u_core.u_host.host_data_q[7]/RESET_B                 4.946  arrival
                                                        6.843  required
                                                        1.897  slack (MET)

The margins of the recovery and removal checks, from sign-off's timing
reports of run 12 and of this run, are as follows. In shift mode the reset
pins are now bounded by the maximum delay from rst_n, and have no recovery
or removal check.

================================  ==========  ==========
Check (worst slack, ns)           Run 12      Run 14
================================  ==========  ==========
recovery, functional, slow        +0.047      +1.897
recovery, functional, fast        +3.006      +3.408
removal, functional, slow         +1.123      +0.998
removal, functional, fast         +0.391      +0.377
recovery, shift, slow             +0.395      bound: +18.407
recovery, shift, fast             +1.982      bound: +21.965
removal, shift, slow              +0.795      none
removal, shift, fast              +0.191      none
================================  ==========  ==========

Still buffered by ``repair_design`` with buf_1 chains is the SPI clear,
which spi_cs_n drives in functional mode and rst_n in test mode. It is no
synchronized reset, and its worst path in shift mode (``fanout7499``,
``fanout7498`` to ``u_core.u_spi.receive[39]/RESET_B``) has 18.4 ns to spare.

3. Lane gate clones and skew
============================

The clones of run 13 are in this run. The project's own clock report on the
final database gives the lane groups below, against run 12.

===============  =========================  =========================
Lane (slow, ns)  Run 12: min / max, spread  Run 14: min / max, spread
===============  =========================  =========================
lane 0           2.378 / 2.602, 0.224       2.429 / 2.582, 0.153
lane 1           2.306 / 2.733, 0.427       2.469 / 2.629, 0.160
lane 2           2.525 / 2.645, 0.120       2.508 / 2.573, 0.065
lane 3           2.398 / 2.558, 0.160       2.456 / 2.591, 0.135
lane 4           2.470 / 2.732, 0.262       2.430 / 2.580, 0.150
lane 5           2.542 / 2.639, 0.097       2.564 / 2.684, 0.120
lane 6           2.403 / 2.718, 0.315       2.417 / 2.614, 0.197
lane 7           2.365 / 2.724, 0.359       2.492 / 2.578, 0.086
===============  =========================  =========================

=================================  ================  ================
Figure                             Run 12            Run 14
=================================  ================  ================
insertion delay, slow / fast (ns)  2.800 / 1.383     2.819 / 1.378
skew, slow / fast (ns)             0.494 / 0.343     0.410 / 0.329
hold buffers, share of cell area   4.90%             4.64%
setup WNS, functional, slow (ns)   +0.047            +0.093
hold WNS, fast (ns)                +0.059            +0.092
=================================  ================  ================

The widest lane is now lane 6 (0.197 ns), whose flops lie almost evenly in
two channels. The skew of 0.410 ns runs from a tone unit register (2.409 ns)
to a calibration register (2.819 ns), outside the lanes. Insertion delay
rose by 19 ps at the slow corner, on the same calibration register, while it
fell at the fast corner, so the change was kept. The shift repair inserted
2,176 hold buffers against 589 in run 12, at the same eight threads, but
their area share fell, so smaller cells now serve the same paths. That was
not followed up.

4. Stage times
==============

==========  ========
Stage       Time (s)
==========  ========
1_synth     37
6_place     112
7_1_tree    74
7_2_shift   17
8_grt       163
9_route     772
10_1_eco    302
10_2_eco    152
11_final    79
12_gds      330
==========  ========
