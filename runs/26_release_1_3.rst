..
   =============================================================================
   26_release_1_3.rst         Release 1.3 from two clean checkouts
   =============================================================================

===========================================
Runs 26 and 27: release 1.3, built twice
===========================================

1. Runs
=======

Commit 14476e0 was cloned twice, into two folders of different names, each
with an empty build folder and an empty HOME. Both clones ran the command
below side by side on 15 cores, at the flow's pinned thread counts (4 up to
placement, 8 from the clock tree on, 8 for sign-off). Run 26 exited 0 after
7,761 s and run 27 after 7,741 s (10:33 to 12:42).

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release

Each run built release 1.3 from its RTL to the GDS with seal ring and fill
and its hand-off views, ran ``signoff run signoff/grackler.toml
--release``, the own checks with the spare check, the read-back of the
views and the bad inputs of the read-back, the pad-list comparison and the
spare check, and the stricter antenna deck on the GDS and on its copy
without diodes. An earlier pair of runs of commit 0924f09 was stopped in
detailed routing when the machine was shut down, and decided nothing
beyond equal databases up to global routing.

2. Equality of the two builds
=============================

Both GDS files have one digest, which ``runs/release_gds.sha256`` holds
as release 1.3's. The databases of every stage up to detailed routing are
equal byte for byte, and so are the final DEF and netlist, the synthesized
netlist and every SPEF but for its date line.

.. code-block:: text

   b61b9753d85412cb306c860347325c3c83768dc1529d9340a9a65c37a922703a  run 26
   b61b9753d85412cb306c860347325c3c83768dc1529d9340a9a65c37a922703a  run 27

The databases of the routed repair (``10_1_eco.odb``) and of the stages
after it are not byte-equal. Nine nets that the repair's detailed routing
made (``net12426`` to ``net12434``) hold the same wires in both, but their
wire objects were stored in another order, so the same nine wire numbers
are dealt out in rotation. The likely cause is the order in which the
router's 8 threads finish, which was not traced further. Every net's wiring, the DEF, the
SPEF and the GDS are equal, so the masks are the same, and run 22's two
builds had equal databases at this stage. The flow does not renumber the
wires, so a byte comparison of these databases is not a test of the
rebuild, and the digest of the GDS is.

The 108 figures of the two sign-off reports are equal, except the wall time
of the bench on RTL (31.2 s and 37.6 s).

3. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS grackler: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both runs compared the lock (2 of 2), and the record check found all 19
main figures within 2% of ``runs/signoff.csv``, which run 25 wrote. The
table gives the checks of run 26 whose figures differ from release 1.2's.

=============  ===================================================================
Check          Result
=============  ===================================================================
slack          setup +0.287 ns (functional, slow; ``u_core.u_frame.lane_select[0]``
               to ``u_core.u_frame.buffer_wdata[14]``), hold +0.083 ns (functional
               and shift, fast); recovery +1.941 ns (slow), removal +0.195 ns
               (fast, spi_cs_n through the SPI clear tree); rst_n in shift mode
               +20.35 ns
exceptions     32 exceptions over 6,793 endpoints
power          104.15 mW on the workload at the typical corner
ir             0.58% (6.92 mV) on VDD, 0.53% on VSS
mutants        29 of 30 (survivor 29, ``rtl/mac_lane.sv:138``, as in release 1.2),
               control 18 of 20
coverage       lines 99.0%, branches 97.8%
lvs, drc       27 of 27; 0 violations with the main rules
=============  ===================================================================

4. Own checks
=============

Every own check passed in both runs, and every bad input failed as it
should: the read-back on a truncated LEF, the pad list on a changed lead,
the spare check on the database with spare_85 removed and with
``spare_00_nand0/B`` left open, and the stricter antenna deck on the GDS
without its diodes (480 markers).

=====================  =================================  =================================
Check                  Release 1.2 (run 21)               Release 1.3 (run 26)
=====================  =================================  =================================
clock report, slow     2.868 ns, skew 0.521 ns            2.719 ns, skew 0.396 ns
clock report, fast     1.370 ns, skew 0.349 ns            1.262 ns, skew 0.242 ns
earliest pin, slow     spare_35_flop, 2.347 ns            ``u_core.u_capture.adcs[0].``
                                                          ``sample_q[85]``, 2.323 ns
clk_core spare flops   from 2.347 ns                      2.374 to 2.626 ns
hold buffers           1.34%                              0.77%
scan shift             11 of 11 chains, 1,438 cycles      11 of 11 chains, 1,438 cycles
spare check            86 groups, 1.96%, farthest         86 groups, 1.94%, farthest
                       189.7 um                           189.7 um
strict antenna deck    8 markers (ratio 200.7)            none
pad list               equal to release 1.0's             equal to release 1.0's
=====================  =================================  =================================

The latest pin at the slow corner is ``u_core.lanes[6].u_lane.sum_read_q[1]``
(2.719 ns), so no spare flop is at either end of the skew, which is under
release 1.1's 0.410 ns.

5. Figures against release 1.2
==============================

Run 21 and build C of run 19, two builds of release 1.2 from equal sources,
differed by 0.153 ns of setup slack and by 562 um2 (0.06%) of cell area,
and their other figures by less than 1%. Two figures of release 1.3 are
worse than release 1.2's by more than that.

================  ==============  ==============  ================================
Figure            Run 21          Run 26          Cause
================  ==============  ==============  ================================
cell area         868,350 um2     874,534 um2     diodes, less hold repair, setup
                                                  repair at global route
power             103.78 mW       104.15 mW       the cells above
================  ==============  ==============  ================================

The final database holds 1,706 diodes (9,286 um2), of which 1,513 are the
mend of the stricter antenna deck (about 8,200 um2). The hold buffers fell
from 1.34% to 0.77% of the cell area, about 4,900 um2 less. The rest, about
2,900 um2, is the setup repair at global route on the raised capacitance,
which added 829 buffers against run 24's 479 (run 25). The power breakdown
of run 21 was not kept, so the 0.37 mW (0.36%) was not divided among these
cells. Wire length is 3.289 m against build C's 3.276 m (0.38%).

6. Hand-off
===========

``doc/clock_report.txt`` and ``doc/spare_cells.rst`` were written from run
26's final database, and ``runs/layout.png`` from its GDS with the spare
groups marked. The pad list written from the database equals release 1.0's
``doc/pad_list.rst``. The kit's extra DRC rules, which a ``--release`` run
leaves out for a design of this size, passed on run 26's GDS in a
``signoff run signoff/grackler.toml --only drc`` of their own, which ran 863
KLayout rules and the density deck in 5,045 s and found 0 violations.
