..
   =============================================================================
   18_release_1_1.rst         Releases 1.0 and 1.1 from one clean checkout
   =============================================================================

=====================================================
Run 18: releases 1.0 and 1.1 from one clean checkout
=====================================================

1. Run
======

A fresh clone of commit af77e1b, with an empty build folder and an empty
HOME, ran the command below on 15 cores. It exited 0 after
5,473 s.

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release

The command built release 1.0 from its frozen RTL to the GDS with seal
ring and fill and its hand-off views, and ran ``signoff run
signoff/grackler.toml --release``, the project's own checks, the read-back
of the views and the bad inputs of the read-back and the pad-list
comparison. It then made the patched copy of the sources, synthesized it,
ran the ECO on the release 1.0 database, the release 1.0 final stage, GDS
and view rules on its result, and ``signoff run signoff/grackler_eco1.toml
--release``, the own checks and the read-back of the views on the ECO's
database.

=======================  ==============  =========================================
Configuration            Verdict         Checks
=======================  ==============  =========================================
signoff/grackler.toml    SIGNOFF PASS    30 passed; frozen, rebuilt, levels and
                                         faults had nothing to judge; record 19
                                         of 19 within 2% of run 15
grackler_eco1.toml       SIGNOFF PASS    31 passed with --release; rebuilt, levels
                                         and faults had nothing to judge; record
                                         19 of 19 within 2% of run 17
=======================  ==============  =========================================

The log's verdict lines, in order:

.. code-block:: text

   SIGNOFF PASS grackler: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own_checks: PASS
   views_readback: PASS  every view in build/grackler/views reads back
   SIGNOFF PASS grackler_eco1: 31 passed; not applicable: rebuilt, levels, faults
   own_checks: PASS
   views_readback: PASS  every view in build/eco1/grackler/views reads back
   make signoff 5472.51 s

Commit af77e1b is release 1.1.

2. Repeatability
================

The release 1.0 build repeated run 16 exactly: its final DEF and netlist
have the same checksums as run 16's, and its GDS differs only in the
timestamps of the library and cell records. The ECO's final DEF has the
checksum of run 17's, and its GDS too differs from run 17's only in the
timestamps. The extra DRC rules and the stricter antenna deck of run 17
therefore stand for the GDS of both releases of this run.

The digests below are those of ``scripts/gds_digest.py``, which sets the
dates of the library and cell records to zero.

=======  ==============================  ================================================================
Release  File                            SHA-256 of the GDS with the timestamps set to zero
=======  ==============================  ================================================================
1.0      build/grackler/grackler.gds     570bca6b125388e1e8b42b43b407e397ae952b79886117ce5077c24fe0706401
1.1      build/eco1/grackler/grackler    49423eb9926442d30e6055962140420f33312c95aefe46c1f80881e9de1de7ce
         .gds
=======  ==============================  ================================================================

3. Release 1.1 sign-off
=======================

The checks of ``signoff/grackler_eco1.toml --release`` and their main
figures are listed below.

=============  ===================================================================
Check          Figures and notes
=============  ===================================================================
lock, design   pass; 14 of 14 design items on the patched copy
bench          18 of 18 items, 25.60 frame bytes per us
coverage       lines 99.0%, branches 97.8%
mutants        30 of 30 over all modules, 18 of 20 in control logic
gatesim        24 of 24
size           37,189 logic cells (47,745 with buffers), 6,100 registers
equiv, rtl     the final netlist equals the patched synthesis and the patched
               RTL, scan_enable and test_mode held low
structure      pass
crossings      7,531 crossings
frozen         ports, pins, pin order, outline, clock tree and placement of
               run 18's release 1.0 database unchanged; cells_added 161,
               cells_removed 0, cells_resized 0, cells_moved 0,
               nets_rerouted 400
placement      cell area 876,831 um2 (release 1.0: 875,352), 56.5% of the core
               with macros
routing        3,216,632 um of wire (release 1.0: 3,204,123), no router
               violation
antenna        pass
power          102.51 mW (macros 34.74, pads 21.28, clock 19.69 mW)
ir             0.565% (6.78 mV), fed at the supply pads
drc            0 violations with the main rules; 1,125 Pad.fR markers inside the
               kit's bond pads and I/O cells not counted
lvs            27 of 27
slack          setup +0.093 ns (func, slow), hold +0.051 ns (shift, fast);
               recovery +1.916 ns (func, slow), removal +0.376 ns (func, fast)
clocks         clock slew at most 60 ps typical
electrical     19 of 19
sdc            23 of 23, the release 1.0 constraints
constrained    19 of 19
exceptions     28 exceptions over 6,027 endpoints (release 1.0: 5,771), since
               the bound on the clk_spi crossing now reaches the counter flops
goals          die area, throughput, cells_added at most 161, cells_moved 0,
               nets_rerouted at most 420
record         19 of 19 figures within 2% of run 17
=============  ===================================================================

4. Own checks and hand-off
==========================

The project's own checks passed on both final databases. The table below
gives the figures that differ or that the release 1.1 hand-off names.

=====================  =======================  =======================
Check                  Release 1.0              Release 1.1
=====================  =======================  =======================
insertion delay, slow  2.819 ns                 2.819 ns
skew, slow and fast    0.410 ns, 0.329 ns       0.410 ns, 0.329 ns
hold buffers           4.64%                    4.63%
scan shift             11 of 11 chains          11 of 11 chains
reset X                every output known       every output known
signal layers          53,148 nets at Metal5    53,309 nets at Metal5
pad list               equals doc/pad_list.rst  equals doc/pad_list.rst
views read-back        pass                     pass
=====================  =======================  =======================

The clock report written by ``make clock-report-file`` from the ECO's
database equals ``doc/clock_report.txt`` but for the two header lines that
name the database and the run.

.. image:: eco1.png
   :width: 700

The picture (``make eco1-picture``) shows the 161 new cells in yellow
beside the 128 counter flops in purple, with the write decode beside the
SPI write address register at the upper left, over the east region of the
core between the tone tables and the calibration macro.

5. Not run
==========

The ``--release`` runs leave out the kit's extra DRC rules, which run 17
ran on the same two GDS files. Run 18 did not repeat the stricter antenna
deck, which run 17 ran on the same GDS files.
