..
   =============================================================================
   24_setup_after_route.rst   Setup lost in detailed routing, and its cause
   =============================================================================

=================================================
Run 24: setup lost in detailed routing, its cause
=================================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` ran on a copy of the working tree at
commit 7ce73d9, with the calibration gate split into four, the late roots
ordered for the row branches, and the chains of early spare flops. The run
was meant to renew ``runs/signoff.csv`` for the release, and was stopped
once sign-off had failed on setup and was running the kit's extra DRC
rules.

2. Clock and antennas
=====================

The clock report of the final database met the mend's bar, and no spare
flop was at either end.

=====================  ===========================================
Figure (slow corner)   Run 24
=====================  ===========================================
insertion delay        2.719 ns
skew                   0.381 ns
earliest pin           ``u_core.u_capture.adcs[0].sample_q[85]``, 2.339 ns
latest pin             ``u_core.lanes[6].u_lane.sum_read_q[1]``, 2.719 ns
=====================  ===========================================

The stricter antenna deck found no marker on the GDS, and 616 markers on
the GDS without its antenna diodes, its bad input.

3. Sign-off
===========

Sign-off failed on slack alone before it was stopped. Equivalence, the RTL
match, structure, crossings, electrical, clocks, placement, routing,
antenna, grid, power, IR drop, gate-level simulation, coverage, mutants
and LVS (27 of 27) passed. DRC and the record were not reached.

.. code-block:: text

   FAIL  slack  38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.17937 ns (at least 0),
         u_core.u_regs.read_seen$_DFF_PN0_/Q to u_core.u_regs.read_data[14]$_DFFE_PN0P_/D;
         3 of 12865 endpoints miss, by 0.2088 ns in all

4. Cause
========

The failing path runs from the register file's read handshake through the
enable of the read data register and its read multiplexer, over long nets
of the tables region: an sg13g2_nor2_2 drives 0.243 pF at a slew of
1.57 ns, and an sg13g2_nand4_1 0.075 pF at 1.37 ns. Global routing left it
at +0.459 ns, and detailed routing at -0.729 ns. The routed repair, which
only sizes, reached -0.179 ns.

Wire capacitance was compared net by net on every fifth signal net
between the global-route estimate of the platform's layer values and the
slow corner's extraction of the routed database (8,533 nets).

=======================  =====  ========================
Nets by estimated load   Count  Extracted over estimated
=======================  =====  ========================
over 0.08 pF             133    1.25
over 0.02 pF             1,123  1.08
0.002 to 0.01 pF         5,538  0.59
=======================  =====  ========================

The estimate falls a quarter short on exactly the long nets that set these
paths, and the repair at global route, the last stage that adds buffers,
saw them a quarter lighter than sign-off does. The design and setup repair
of the global-route stage now run with the capacitance of Metal2 to Metal5
raised by 25% (commit b5042e2). Run 25 repeated the build from the same
tree stage with that change.
