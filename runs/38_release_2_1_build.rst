..
   =============================================================================
   38_release_2_1_build.rst   Build and sign-off of release 2.1
   =============================================================================

=========================================
Run 38: build and sign-off of release 2.1
=========================================

1. Run
======

Commit 183cf6d, release 2.0 with the readout restart and scale shift mends,
the DAC relation timed at four core cycles and the corrected solve
assertion, was built by ``make signoff`` from a fresh clone with an empty
build folder and an empty HOME, at 4 threads for placement and 8 for
routing. The flow took 44 minutes to the GDS and the whole target 6,105 s.
It exited 2 on the failures below. A second build by ``make gds`` from a
fresh clone of bb9e660, whose sources and flow are 183cf6d's, in a folder of
another name took 1,775 s, and both GDS files have the digest below
(``scripts/gds_digest.py``).

.. code-block:: text

   9618367cc84c8b005bbd62a28f3b2a6188ca0bfee4de55b14b62e82c6060499c

Sign-off was then run again on the same build folder from a checkout that
differs from 183cf6d only in documents, run records and ``tb/pending``,
with ``--record`` to renew ``runs/signoff.csv`` (section 3).

2. Sign-off of the build
========================

The sign-off inside ``make signoff`` gave SIGNOFF FAIL with 27 checks
passed. The figures are listed below with run 35's (release 2.0).

=================================  ============  ============
Figure                             Run 35        Run 38
=================================  ============  ============
setup slack, slow                  +0.939 ns     +0.258 ns
hold slack, fast                   -             +0.061 ns
removal slack, fast                -0.003 ns     +0.147 ns
dac_data setup, slow               7 cycles      +0.479 ns at 4 cycles
dac_data setup, fast               7 cycles      +1.114 ns at 4 cycles
logic cells (sign-off size)        33,961        34,007
cell area                          841,031 um2   841,843 um2
power, steady window               78.57 mW      79.255 mW
core logic power                   32.65 mW      33.321 mW
static IR drop, VDD                0.40%         0.41%
DRC                                0, main       0, main and extra rules
LVS                                27 of 27      27 of 27
coverage, lines and branches       99.08, 97.67  99.22, 98.00
mutants, all and control           26/30, 18/20  30/30, 19/20
=================================  ============  ============

Coverage and mutants count the extra benches, among them the runs
readout_restart and cal_shift_start. By the locked bench alone the
mutants were caught at 90% in both draws (27 of 30, 18 of 20).

The three checks that did not pass are listed below.

==========  =====================================================================
Check       Result
==========  =====================================================================
slack       every timing item passed, and the check failed only because
            ``tb/pending`` still held run 35's removal row, under which
            nothing failed
clocks      open: 219.26 ps at the typical corner against 150 ps at
            spare_18_flop/CLK, 7 of 6,193 clock pins over in each mode
record      ``runs/signoff.csv`` held release 1.4's figures (power 104.15 mW,
            47,745 synthesized cells, 874,534 um2), so six figures were more
            than 2% away, and core_logic_power_mw was not recorded
==========  =====================================================================

The seven clock pins over 150 ps are three spare flops and four flops of
the calibration engine's multiplier. Spare flops 18, 17 and 31 (219, 175
and 164 ps) each hang on their own buf_8 leaf, which the tree stage places
beside the nearest register leaf buffer. In this placement that buffer
lies 600 to 834 um from the spare flop, so the wire alone sets the slew.
The multiplier flops are at 150.7 to 151.3 ps on one leaf. The removal
repair of commit 35baeda inserted no delay cell, because no reset pin came
within 20 ps of a miss, and removal met at +0.147 ns.

The DAC relation of four core cycles (specification, section 16.4) left
+0.479 ns at the slow corner, so about 1.06 ns of the 1.54 ns budget for
the difference between the dac_data and dac_clk paths is used. The worst
data register (dac_data_q[12]) drives 145 fF and a buffer ahead of its pad,
1.43 ns from its clock pin to the pad input, where dac_clk's register and
inverter take 0.64 ns. Its pad then takes 4.54 ns against 4.20 ns for
dac_clk's, and the clock arrives 0.12 ns later at the data register.

3. Sign-off with the item rows
==============================

``tb/pending`` was then cut to rows that each name one item and state its
figure. The removal row and the rows of the clock report and the extra DRC
rules went, since nothing fails under them, and the clocks row was split
into its two items. Sign-off ran again on the same build, from a checkout
that differs from 183cf6d only in documents, run records and
``tb/pending``, with ``--record``. It took 53 minutes and gave the result
below.

.. code-block:: text

   OPEN  clocks       26 of 28 items passed, 215 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN grackler (not signed off): 28 passed; open: clocks; not
   applicable: frozen, rebuilt, levels, faults, record

Every check passed but clocks, whose two items stand in ``tb/pending`` with
their figure. ``runs/signoff.csv`` now holds release 2.1's figures.

4. Own checks
=============

The own checks of ``make signoff`` gave the results below.

======================  ======  ================================================
Check                   Result  Figure
======================  ======  ================================================
clock report            pass    insertion 2.934 ns, skew 0.573 ns at the slow
                                corner (limit 0.6), 0.274 ns fast
hold buffers            pass    2.20% of the cell area
scan shift              pass    11 chains over 1,440 shift cycles
four-state reset        pass    every output known after the release
signal layers           pass    50,013 nets end at Metal5
TopMetal2 spacing       pass    signals end at Metal5
pad list                pass    equal to doc/pad_list.rst
spare check             fail    2.020% of the cell area against 1% to 2%
clock slew              fail    24 tree pins over 0.25 ns at the slow corner,
                                worst 0.376 ns at the spi_sclk pad output, and
                                the calibration store's A_CLK at 0.297 ns at
                                the typical corner
strict antenna deck     fail    10 markers at one gate input of _70752_,
                                cumulative ratio 200.54 against 200
======================  ======  ================================================

The skew passes where run 35 missed it (0.789 ns), without any change to
the tree stage: the latest pin is again a spare flop (spare_18_flop at
2.934 ns), and the earliest a lane readout register. The margin of 27 ps is
layout luck rather than design. Every bad input of the own checks failed
as expected. Power by the macros' joint enable states
(``make power-breakdown``) is 92.85 mW against sign-off's 79.255 mW.

5. Not done
===========

The clock slew misses, the spare share and the strict antenna marker are
not mended, and stand in ``tb/pending`` with their figures.
