..
   =============================================================================
   46_release_2_3_build.rst   Build and sign-off of release 2.3
   =============================================================================

=========================================
Run 46: build and sign-off of release 2.3
=========================================

1. Cause and fix
================

Release 2.2 (run 44) passed its sign-off command but failed the own spare
check on area: 86 groups, 17,008 um2 of 835,194 um2, 2.036% against the
bound of 1% to 2%. The groups stood at the middles of rectangle tiles of
each region's free area. A tile whose half width and half height add up to
182 um holds at most half the area that a group's Manhattan reach covers,
so the wide east regions held more groups than the coverage bar needs:

.. code-block:: text

   region            x0      y0      x1      y1  across  up      (run 44, 6_spare_tiles.txt)
   frame_buffer   948.9   239.8  1905.1   463.8       7   1
   calibration    948.9   612.5  1905.1   876.7       5   2
   tone_band      948.9   876.7  1905.1  1134.6       5   2
   north_band     948.9  1501.0  1905.1  1905.1       6   2

Commit ffe86b0 takes the group points from ``flow/spare_points.tcl``,
which ``scripts/spare_points.py`` derives as an exact set cover of each
region's free area (flow description, section 6.1). The share then stays
under 2% unless the cell area falls by more than 5%. The RTL, the
constraints and the rest of the flow are release 2.2's.

A first build stopped in placement, because a group point beside the
calibration macro's halo snapped onto a row that the halo cuts
(``DPL-0033``, spare_43_flop not in a row). The candidates were then put
on the row and site grid, where the spare step places a block unmoved,
before this run.

2. Run
======

Commit ffe86b0 was built by ``make signoff SIGNOFF_ARGS=--record`` from a
fresh clone with an empty build folder and an empty HOME, at 4 threads up
to placement and 8 from the tree stage on. The flow took 31 minutes to the
GDS and the whole target 4,864 s, and it exited 0. A second build by
``make gds`` from another fresh clone of ffe86b0 (run 47), side by side
with it, gave the same GDS digest (``scripts/gds_digest.py``):

.. code-block:: text

   f0cd6bacdc704ab28d3caf5c1c08713ad75db128e66983d6ad86f496b7529d7f

``scripts/spare_points.py`` run again on run 46's area report
(``reports/6_spare_area.txt``) wrote a file equal to the committed
``flow/spare_points.tcl``, in 8 minutes of processor time.

3. Sign-off
===========

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 109 s
   PASS  slack        39 of 39 items passed, 109 s
   PASS  clocks       28 of 28 items passed, 141 s
   PASS  drc          3 of 3 items passed, 2666 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS grackler: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures are listed below with run 44's (release 2.2).

=================================  ======================  ======================
Figure                             Run 44                  Run 46
=================================  ======================  ======================
spare groups                       86                      80
spare share                        2.036% (fails)          1.90%
setup slack, functional, slow      +0.277 ns               +0.072 ns
hold slack, fast                   +0.078 ns               +0.080 ns
removal slack, fast                +0.208 ns               +0.218 ns
worst output setup (dac_data[8])   +0.364 ns, slow         +0.482 ns, slow
register clock pins, typical       130.99 ps               122.82 ps
clk_adc1 port registers, slow      0.433 ns                0.438 ns
IR drop, worst rail                0.39%                   0.39%
power, steady window               78.857 mW               78.866 mW
core logic power                   32.923 mW               32.935 mW
cell area                          835,194 um2             833,505 um2
DRC, LVS                           0 (main and extra       0 (main and extra
                                   rules), 27 of 27        rules), 27 of 27
coverage, mutants                  99.22%, 98.00%,         99.22%, 98.00%,
                                   30 of 30, 19 of 20      30 of 30, 19 of 20
=================================  ======================  ======================

The worst setup path is the same in both runs, in the calibration engine
from u_core.u_cal.input_select[1] to u_core.u_cal.width[5]:

.. code-block:: text

   slack setup/func/slow_1p08V_125C  0.072486 ns (at least 0),
     u_core.u_cal.input_select[1]$_DFF_P_/Q to u_core.u_cal.width[5]$_SDFF_PN0_/D

4. Own checks
=============

======================  ======  ================================================
Check                   Result  Figure
======================  ======  ================================================
floorplan               pass    starting utilization 52.0%
clock report            pass    skew 0.499 ns, insertion 2.844 ns (slow); 0.207
                                and 1.280 ns (fast)
hold buffers            pass    1.24% of the cell area
TopMetal2               pass    unchanged, spacing met
scan shift              pass    11 chains over 1,440 shift cycles
four-state reset        pass    every output known
signal layers           pass    none on Metal1, none above Metal5
spare check             pass    80 groups, 1.90% of the standard-cell area
pad list                pass    equal to doc/pad_list.rst
clock-path slew         pass    both modes, every corner, on sign-off's SPEF;
                                worst 0.229 ns at u_pad_spi_sclk/p2c (slow),
                                0.158 ns (typical), 0.125 ns (fast)
strict antenna deck     pass    no marker
======================  ======  ================================================

Every bad input of the own checks, the views read-back, the pad list, the
spare check, the clock report, the clock-path slew and the strict antenna
deck failed as expected. The clock report's used-spare input now drops the
first clk_spi spare flop of the list, spare_77_flop:

.. code-block:: text

   clock_report: FAIL at slow, spare_77_flop is not in .../spi_spare_flop_missing.txt,
     so it is in use, but it is no clocked clk_core register

5. Release run
==============

Sign-off then ran on the same build with ``--release`` (release bars,
nothing may be open), from the same checkout with the renewed
``runs/signoff.csv`` and ``tb/pending`` without its spare share row, in
24 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1364 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1475 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS grackler: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release the extra benches do not count: the locked bench alone
catches 27 of 30 mutants and 18 of 20 in control logic (bars 85% and 70%),
and covers 98.83% of lines and 97.54% of branches. DRC ran the main rules;
the extra rules passed in the run above.

6. Not run
==========

The power breakdown by the macros' joint enable states was not run on this
build. ``make releases`` was not run, since its recipe and the release
commits it builds did not change.
