..
   =============================================================================
   44_release_2_2_build.rst   Build and sign-off of release 2.2
   =============================================================================

=========================================
Run 44: build and sign-off of release 2.2
=========================================

1. Run
======

Commit 2b70339, release 2.1's RTL and constraints with the mended tree
stage, the antenna margin and the routed repair's bus-pin lookup, was built
by ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone with an empty
build folder and an empty HOME, at 4 threads up to placement and 8 from the
tree stage on. The flow took 31 minutes to the GDS and the whole target
5,389 s. It exited 2, because the own checks failed on the spare share.
A second build by ``make gds`` from another fresh clone of 2b70339 (run 45)
gave the same GDS digest (``scripts/gds_digest.py``):

.. code-block:: text

   d2f7464ca9b2f4f1b598c169ff514b7924e9fa5e6e12fabf35e3d9b685d3cf6f

2. Sign-off
===========

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 150 s
   PASS  slack        39 of 39 items passed, 151 s
   PASS  clocks       28 of 28 items passed, 296 s
   PASS  drc          3 of 3 items passed, 3145 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS grackler: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures are listed below with run 38's (release 2.1).

=================================  ======================  ======================
Figure                             Run 38                  Run 44
=================================  ======================  ======================
setup slack, functional, slow      +0.258 ns               +0.277 ns
hold slack, fast                   +0.061 ns               +0.078 ns
removal slack, fast                +0.147 ns               +0.208 ns
worst output setup (dac_data)      +0.479 ns, slow         +0.364 ns at dac_data[8], slow
register clock pins, typical       219.26 ps (7 pins)      130.99 ps (none over)
clk_adc1 port registers, slow      within 0.5 ns           0.433 ns
IR drop, worst rail                0.41%                   0.39%
power, steady window               79.255 mW               78.857 mW
core logic power                   33.321 mW               32.923 mW
cell area                          841,843 um2             835,194 um2
DRC, LVS                           0, 27 of 27             0 (main and extra rules), 27 of 27
coverage, mutants                  99.22%, 98.00%,         99.22%, 98.00%,
                                   30 of 30, 19 of 20      30 of 30, 19 of 20
=================================  ======================  ======================

The routed repair sized eight drivers for slew (seven buffers beside
cells with no larger drive, and u_core.u_tone.table_data_q[0] to
sg13g2_sdfrbpq_2 for the tone table's A_DIN[0]) and left no pin over its
limit. The removal repair inserted no delay cell.

3. Own checks
=============

======================  ======  ================================================
Check                   Result  Figure
======================  ======  ================================================
floorplan               pass    starting utilization 52.0%
clock report            pass    skew 0.439 ns, insertion 2.826 ns (slow); 0.198
                                and 1.289 ns (fast)
hold buffers            pass    1.33% of the cell area
TopMetal2               pass    unchanged, spacing met
scan shift              pass    11 chains over 1,440 shift cycles
four-state reset        pass    every output known
signal layers           pass    none on Metal1, none above Metal5
spare check             fail    2.036% of the cell area against 1% to 2%
clock-path slew         pass    both modes, every corner, on sign-off's SPEF;
                                worst 0.228 ns at u_pad_spi_sclk/p2c (slow),
                                0.162 ns (typical), 0.127 ns (fast)
strict antenna deck     pass    no marker
======================  ======  ================================================

Every bad input of the own checks, the views read-back, the pad list, the
spare check, the clock report, the clock-path slew and the strict antenna
deck failed as expected.

4. Release run
==============

Sign-off then ran on the same build with ``--release`` (release bars,
nothing may be open), from the same checkout with the renewed
``runs/signoff.csv``, in 21 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1038 s
   PASS  drc          3 of 3 items passed, 1244 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS grackler: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release the extra benches do not count: the locked bench alone
catches 27 of 30 mutants and 18 of 20 in control logic (bars 85% and 70%),
and covers 98.83% of lines and 97.54% of branches. DRC ran the main rules
(591 and density); the extra rules passed in the run above.
