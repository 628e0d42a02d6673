..
   =============================================================================
   35_release_2_0_build.rst   Release build of release 2.0 and its repeat
   =============================================================================

=========================================
Run 35: release build of release 2.0
=========================================

1. Runs
=======

Commit ea76a70 was built twice from fresh clones in folders of different
names, each with an empty build folder and an empty HOME: once by ``make
signoff SIGNOFF_ARGS=--release`` and once by ``make gds``, side by side at
4 threads for placement and 8 for routing. The flow took 69 minutes to the
GDS in each, and ``make signoff`` exited 1 after 7,325 s. Three earlier starts of the same pair (commits 9a42498,
17fa498 and bb6bbd9) were stopped at the tree stage, when its report
showed a fault that the next commit mended (run 34 record, section 3).

Both GDS files have the digest below (``scripts/gds_digest.py``), so the
flow repeats its layout at this commit.

.. code-block:: text

   8a89b38794410a003ec2f7e57a81763c0427810db502b51b2ecbae5df00a6ddd

2. Sign-off
===========

Sign-off of the first build gave SIGNOFF FAIL with 27 checks passed and
three failed. The figures are listed below with release 1.4's (run 29,
power over the steady window from run 31).

===========================  ============  ============
Figure                       Release 1.4   Run 35
===========================  ============  ============
setup slack, slow            +0.287 ns     +0.939 ns
hold slack, fast             +0.083 ns     -0.003 ns
logic cells                  37,143        33,961
cell area                    874,534 um2   841,031 um2
power, steady window         109.57 mW     78.57 mW
core logic power             49.68 mW      32.65 mW
static IR drop               0.58%         0.40%
DRC, LVS                     0, 27 of 27   0, 27 of 27
===========================  ============  ============

The checks that failed are listed below. The record check fails whenever
another check does in a release run.

==========  =====================================================================
Check       Failure
==========  =====================================================================
slack       removal at the fast corner in functional mode, -3.4 ps from spi_cs_n
            to u_spi.transmit[28] through the SPI clear, 3 of 1,827 endpoints
clocks      166 ps at the typical corner against 150 ps at the clock pins of
            u_reset_adc1.stage1 and stage2 and one more, 3 of 6,188 pins
==========  =====================================================================

Every other check passed, among them equivalence, RTL match, gate-level
simulation (24 of 24), the bench, coverage and mutants, crossings,
electrical, routing, antennas by the kit's deck, power and both goals,
IR drop, DRC and LVS.

3. Own checks
=============

The own checks on the first build are listed below.

=================  ======  ============================================================
Check              Result  Figure
=================  ======  ============================================================
clock report       FAIL    insertion 3.036 ns (slow), 1.419 ns (fast); skew 0.789 ns at
                           the slow corner, from lanes[1].readout_q (2.247 ns) to
                           u_cal.x_index (3.036 ns), 0.368 ns at the fast corner
clock slew         FAIL    12 pins over 0.25 ns at the slow corner, 6 at typical, 4 at
                           fast, worst u_cal.u_reciprocal.u_remainder_gate/CLK at
                           0.407 ns
spare check        FAIL    17,008 um2 of 841,031 um2, 2.022% against 1% to 2%
strict antennas    FAIL    12 markers at one gate input near (1474, 648), cumulative
                           ratio 200.3 against 200
hold buffers       PASS    2.13%
scan shift         PASS    11 chains
four-state reset   PASS    every output known
signal layers      PASS    no wire above Metal5, none on Metal1
TopMetal2          PASS    spacing and placement unchanged
pad list           PASS    equal to doc/pad_list.rst
=================  ======  ============================================================

Every bad input of ``make signoff`` failed as it should, the new ones
among them: the clock report with one gate moved behind another, and the
clock slew check with a tight limit and with a far sink.

4. Causes
=========

The removal miss comes from the SPI clock tree of release 2.0, whose root
buffer stands at the core edge and puts the SPI flops' clock later at the
fast corner, while the SPI clear's reset tree is dont_touch and hold
repair leaves it. Commit 35baeda gives the routed repair a delay cell
ahead of every reset tree buffer that drives a reset pin with less than
20 ps of removal slack. On run 35's second build, make rebuilt from the
routed repair on, and that stage put three delay cells in, routed 172 nets
again with no violation and gave +0.028 ns of removal slack at the fast
corner in the flow's report. That build was stopped after the stage, so
sign-off did not see the change.

The typical-corner slew at the ADC 1 reset synchronizer comes from a
clock net of the ADC 1 tree that the routed repair buffered and that runs
about 900 um from the ADC column to the synchronizer. The own slew check's
misses are the calibration gates on tap1_0, which drives seven gates
spread over the calibration region (0.33 ns to 0.41 ns at their clock
pins), the spi_sclk pad output into its root buffer (0.372 ns) and the DAC
data gate (0.26 ns).

The skew follows from the balance, which the tree stage makes on the
placement's wire estimate. The gated trees come out of routing early or
late by up to 0.4 ns against that estimate, so the trees that were even at
the tree stage (skew 0.514 ns there) are not after routing. A balance on
the routed database, with delay cells ahead of the early gates, is the
mend that the flow lacks.

The spare share follows from release 1.4's spare plan, which release 2.0
keeps, on a cell area that the gates made 3.8% smaller. The antenna
markers are at one gate input whose net the kit's deck passes.

5. Not run
==========

The kit's extra DRC rules were started on the second build's GDS and
stopped unfinished after 26 minutes, so they did not run on release
2.0's layout. Sign-off was not run on a build with the removal repair.
The hand-off views were built, and the pad list, spare list and clock
report were written from this run's database.
