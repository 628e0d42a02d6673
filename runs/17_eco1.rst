..
   =============================================================================
   17_eco1.rst                Counter clear ECO on the release 1.0 database
   =============================================================================

=====================================================
Run 17: counter clear ECO on the release 1.0 database
=====================================================

1. Run
======

This run developed the ECO of release 1.1 (``eco/eco1.tcl``, flow
description section 14) on the final database of run 16, the release 1.0
build of commit a58d92e, at 8 threads. The ECO's final stage, GDS and
views then ran through the release 1.0 rules, and sign-off ran on the
result without ``--release``, so that the kit's extra DRC rules ran too.

2. Netlist difference
=====================

The patched RTL through the release 1.0 synthesis script gave 37,189 logic
cells against 37,122. The fan-in cones of the 128 counter flops, without
the synthesis buffers, are listed below (``eco/cone_difference.py``).

=====================  ===========  ============
Netlist                Cone cells   Difference
=====================  ===========  ============
release 1.0            435
release 1.1 (patched)  585          +150
=====================  ===========  ============

The ECO adds 128 ANDs at the counter flops' D pins, 17 decode cells and 16
buffers, 161 cells in all (145 logic cells against the 150 of the
difference).

3. What failed on the way
=========================

The first attempt routed only the 161 new nets and the 145 touched nets of
release 1.0. The router reported no violation, but ``check_antennas`` found
one net.

.. code-block:: text

   Net: clock_row2
     Pin:   u_clock_tap2_0/A (sg13g2_buf_16)
       Layer: Metal5
         Cumulative area ratio:  775.53
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

clock_row2 is a trunk net with a non-default rule, which the script had not
touched. The router does not restore the trunks' wide wires from their
guides, as in runs 07 and 08 of release 1.0, so the second attempt routes
the 20 trunk nets again with the rest. 19 of them came out as they were,
and no antenna remained.

Three smaller faults were mended before the second attempt. The [frozen]
table first excepted the fill cells, which sign-off does not count as
changes, so the exception matched nothing and failed. The first rule for
the ECO's views called the top Makefile again, where the exported
VIEWS_DIR of release 1.0 put the views into ``build/grackler/views``. It
now runs ``flow/views.mk`` alone with the ECO's folders. The stricter
antenna deck wrote its report relative to the GDS's folder and stopped
after 13 minutes, and ``scripts/antenna_strict.sh`` now gives it an
absolute path.

4. ECO figures
==============

The ECO stage's report (``reports/10_eco.txt``) and sign-off's [frozen]
check gave the figures below.

===============================  ======  =====
Figure                           Run 17  Bound
===============================  ======  =====
cells added                      161     161
cells moved                      0       0
cells removed, resized           0, 0
fill cells removed               237
nets added                       161
nets of release 1.0 touched      145
clock trunk nets routed again    20
nets rerouted (sign-off)         400     420
router violations                0
antenna nets                     0
===============================  ======  =====

Sign-off's nets_rerouted counts the 161 new nets and the 239 nets of
release 1.0 whose wiring changed: the 145 touched nets, the trunk
clock_row2, 14 clock leaf nets, 12 reset tree nets and 67 other signal
nets that the router ripped up to clear the 776 markers of its first
pass. The farthest AND stands 19.6 um from its flop.

5. Timing before and after
==========================

The flow's final reports of both databases (``reports/11_final_*.txt``),
with the scaled extraction of each, give the worst slack below in ns.

=====  =====  ===============  ===============  ===============  ===============
Mode   Corner Setup, 1.0       Setup, 1.1       Hold, 1.0        Hold, 1.1
=====  =====  ===============  ===============  ===============  ===============
func   slow   +0.093           +0.093           +0.214           +0.214
func   fast   +3.331           +3.331           +0.098           +0.097
shift  slow   +3.239           +3.239           +0.214           +0.214
shift  fast   +3.043           +3.043           +0.092           +0.051
=====  =====  ===============  ===============  ===============  ===============

The only figure that moved is hold in shift mode at the fast corner. The
shift constraints time every clock from the tester's one source, so the
new path from the SPI write address register (clk_spi) through the
decode, the clear buffers and an AND to u_core.u_frame.frame_count[0] is
checked for hold there, with 0.051 ns to spare. In functional mode that
crossing has no hold check.

.. code-block:: text

   0.557 ^ u_core.u_spi.write_address[1]$_DFFE_PN0P_/CLK
   0.715 ^ u_core.u_spi.write_address[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   0.855 v u_eco1_frame_count_match/Y (sg13g2_nor4_1)
   0.997 ^ u_eco1_frame_count_clear_n/Y (sg13g2_nand2_2)
   1.129 ^ u_eco1_frame_count_clear_n_1/X (sg13g2_buf_2)
   1.208 ^ u_eco1_frame_count_next_0/X (sg13g2_and2_1)
   1.157   data required time
   0.051   slack (MET)

6. Sign-off of the ECO
======================

``signoff run signoff/grackler_eco1.toml --record`` ran on the result, in
both modes at the three corners, without ``--release``. It ended
**SIGNOFF PASS** with 30 checks passed (rebuilt, levels, faults and record
had nothing to judge) and wrote the 17 figures of ``grackler_eco1`` to
``runs/signoff.csv``. The bench figures were written again by ``--only
bench --record`` once the bench patch was committed. The main items are
listed below.

=============  ===================================================================
Check          Figures and notes
=============  ===================================================================
bench          18 of 18 items, 25.60 frame bytes per us
coverage       lines 99.0%, branches 97.8%
mutants        30 of 30 over all modules, 18 of 20 in control logic
gatesim        24 of 24
size           37,189 logic cells (47,745 with buffers), 6,100 registers
equiv, rtl     the final netlist equals the patched synthesis and the patched
               RTL, scan_enable and test_mode held low
crossings      7,531 crossings, against 5,611 in release 1.0: the new paths from
               the SPI write address register to the 128 counter flops
frozen         ports, pins, pin order, outline, clock tree and placement
               unchanged; cells_added 161, cells_moved 0, nets_rerouted 400
slack          setup +0.093 ns (func, slow), hold +0.051 ns (shift, fast)
power, ir      102.51 mW, 0.565% (6.78 mV)
drc            0 violations with the main and the extra rules, 2,630 s
lvs            27 of 27
goals          die area, throughput and the three ECO bounds
=============  ===================================================================

The project's own checks passed on the ECO's database, with insertion
delay 2.819 ns and skew 0.410 ns at the slow corner, hold buffers at 4.63%
of the cell area, 11 of 11 scan chains and every output known after reset.
The clock report regenerated from the ECO's database equals
``doc/clock_report.txt`` but for its two header lines, and the pad list
equals ``doc/pad_list.rst``. The views read back, with the flow's final
slack in both sessions.

7. Extra DRC rules and the stricter antenna deck
================================================

A ``--release`` run of a design of over 10,000 cells leaves out the kit's
extra DRC rules, so sign-off's drc ran without it on release 1.0's GDS of
run 16 (``signoff run signoff/grackler.toml --only drc -D
build=PATH``) and, above, on release 1.1's GDS.

=======  ==============  =======  ============  ==============================
Release  GDS             Rules    Violations    Time
=======  ==============  =======  ============  ==============================
1.0      run 16          main,    0             2,486 s
                         extra
1.1      run 17          main,    0             2,630 s
                         extra
=======  ==============  =======  ============  ==============================

Both counted 1,125 Pad.fR markers where the kit's bond pads meet their I/O
cells, which sign-off notes and does not count, as in every release 1.0
run.

The kit's antenna deck was run in the stricter form of
``scripts/antenna_strict.sh``, which counts a diode on a layer only where
it is joined up to that layer. It found no marker on either GDS, in 827 s
for release 1.0 and 810 s for release 1.1, so nothing in the flow needed a
fix. The same deck on release 1.0's GDS with its 1,240 antenna diodes
removed found 428 markers, so the deck does see the nets that the diodes
protect.

============================  =============================================
Rule                          Markers without the diodes
============================  =============================================
Ant.b_Metal3                  20
Ant.b_Metal4                  102
Ant.b_Metal5                  102
Ant.b_TopMetal1               102
Ant.b_TopMetal2               102
============================  =============================================

8. Not checked here
===================

The ECO's GDS of this run is a development build. Run 18 built release 1.1
again from a clean checkout, and its GDS equals this run's but for the
timestamps of its records (``runs/18_release_1_1.rst``), so the extra rules
and the stricter antenna deck stand for it. Run 18 did not run either.
