..
   =============================================================================
   21_release_1_2.rst         Release 1.2 from one clean checkout
   =============================================================================

===========================================
Run 21: release 1.2 from one clean checkout
===========================================

1. Run
======

A fresh clone of commit 4128d23 in a folder beside the lock folder, with
an empty build folder and an empty HOME, ran the command below on 15 cores,
which it shared with a CI run and a coverage and mutant run. It exited 0
after 4,144 s (03:45 to 04:55).

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release

The command built release 1.2 from its RTL to the GDS with seal ring and
fill and its hand-off views, and ran ``signoff run signoff/grackler.toml
--release``, the project's own checks with the spare check, the read-back
of the views, and the bad inputs of the read-back, the pad-list comparison
and the spare check.

2. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS grackler: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock was compared (2 of 2), and the record check found all 19 main
figures within 2% of ``runs/signoff.csv``, which run 19 wrote from build
C. The checks that concern the spare cells or differ from release 1.1 are
listed below.

=============  ===================================================================
Check          Result
=============  ===================================================================
slack          setup +0.182 ns (functional, slow; ``u_core.u_cal.addend_select[1]``
               to ``det_ok``), hold +0.070 ns (functional and shift, fast);
               recovery +1.953 ns (slow), removal +0.124 ns (fast, spi_cs_n
               through the SPI clear tree); rst_n in shift mode +20.22 ns
exceptions     32 exceptions over 6,783 endpoints, the shift constraints' four
               hold cuts between clocks among them
electrical     19 of 19; no tie net of the spare groups is over its fanout
equiv, rtl     6 of 6 each, the spare cells in the final netlist only
lvs            27 of 27, the spare cells in layout and netlist
drc            0 violations with the main rules
power          103.78 mW, of which the 1,376 spare cells 0.39 mW
ir             0.57% (6.88 mV) on VDD, 0.52% on VSS
mutants        all 29 of 30 (survivor 29, ``rtl/mac_lane.sv:138``, which a
               coverage and mutant run beside it proved equivalent, 30 of 30),
               control 18 of 20
coverage       lines 99.0%, branches 97.8%
record         19 of 19 within 2% of build C's figures
=============  ===================================================================

3. Own checks and hand-off
==========================

Every own check passed, and every bad input failed as it should: the
read-back on a truncated LEF, the pad list on a changed lead, and the spare
check on the database with spare_85 removed (list and groups failed,
coverage passed) and with ``spare_00_nand0/B`` left open.

=====================  ================  =================================
Check                  Release 1.1       Release 1.2 (run 21)
                       (run 18)
=====================  ================  =================================
clock report, slow     2.819 ns, skew    2.868 ns, skew 0.521 ns
                       0.410 ns
clock report, fast     1.378 ns, skew    1.370 ns, skew 0.349 ns
                       0.329 ns
hold buffers           4.63%             1.34%
scan shift             11 of 11 chains,  11 of 11 chains, 1,438 cycles
                       1,420 cycles
spare check            none              86 groups, 1.96% of 868,350 um2,
                                         farthest 189.7 um (north band)
pad list               equal             equal to release 1.0's
=====================  ================  =================================

``doc/clock_report.txt`` and ``doc/spare_cells.rst`` were written from this
run's final database, and ``runs/layout.png`` from its GDS with the spare
groups marked. The skew's earliest pin at the slow corner is
spare_35_flop (2.347 ns), and its latest the calibration multiplier's
product register (2.868 ns).

4. Equality with run 19
=======================

Run 21's synthesis wrote the assign statements of dangling adder nets in
another order than that of run 19's build C (280 lines, nothing else), so
from global routing on the builds differ. Placement, chains and the clock
tree stage's reports were equal. Build C ended at setup +0.029 ns and run 21
at +0.182 ns, and the other figures moved by less than 1%. The GDS digest
of run 21 is
3368cf6baefc31ba56c3bc61f503ae2dea07b3c6e0297de785e50b1c27aebf93.

The strict antenna deck found the same 8 markers on run 21's GDS as on
build C's, Ant.b on Metal4 to TopMetal2 at
``u_core.lanes[7].u_lane.factor_operand_q[0]``, cumulative ratio 200.7
against 200 (run 19, section 6).

``signoff run signoff/grackler.toml --only drc`` without ``--release`` on
run 21's GDS, which runs the kit's extra rules as well, passed with 0
violations in 3,170 s.
