..
   =============================================================================
   16_release.rst             Release 1.0 from a clean checkout
   =============================================================================

=============================================
Run 16: release 1.0 from a clean checkout
=============================================

1. Run
======

A fresh clone of commit a58d92e, with ``build/`` linked to an empty folder
and an empty HOME, ran the command below on 15 cores. It exited 0 after
2,862 s.

.. code-block:: text

   make signoff SIGNOFF_ARGS=--release

The command synthesized the frozen RTL, ran every flow stage to the GDS with
seal ring and fill, and built the hand-off views. It then ran the whole
``signoff run signoff/grackler.toml --release`` in both modes (``func``,
``shift``) at the slow, typical and fast corners, the project's own checks,
the read-back of the views, and the bad inputs of the read-back and the
pad-list comparison.

Verdict: **SIGNOFF PASS**, with 30 checks passed and nothing open. Four
checks had nothing to judge (frozen, rebuilt, levels, faults). The record
check compared the run's figures with ``runs/signoff.csv`` from run 15 and
passed 19 of 19. The flow repeated run 15's database, with the same slack,
cell area, wire length and clock report. Commit a58d92e is release 1.0.

2. Sign-off checks
==================

The checks and their main figures are listed below.

=============  ======  ===================================================
Check          State   Figures and notes
=============  ======  ===================================================
lock           pass    the new locked limits, with the die-area goal
design         pass    14 of 14
bench          pass    18 of 18 items, 25.60 frame bytes per us
coverage       pass    lines 98.9%, branches 97.6%
mutants        pass    30 of 30 over all modules, 17 of 20 in control
                       logic
gatesim        pass    24 of 24
size           pass    37,122 logic cells (47,628 with buffers), 6,100
                       registers
equiv, rtl     pass    scan_enable and test_mode held low
structure      pass
crossings      pass    5,611 crossings
placement      pass    cell area 875,352 um2, 56.4% of the core with macros
macros, grid   pass
routing        pass    3,204,123 um of wire, no router violation
antenna        pass
power          pass    102.50 mW (macros 34.74, pads 21.28, clock 19.68 mW)
ir             pass    0.565% (6.78 mV), fed at the supply pads
drc            pass    0 violations with the kit's main rules; the extra
                       rules are left out at a release of over 10,000
                       cells (run 14 passed them on the layout before the
                       pad buffer); 1,125 Pad.fR markers inside the kit's
                       bond pads and I/O cells not counted
lvs            pass    27 of 27
corners        pass
parasitics     pass    wire capacitance 558 pF slow, 438 pF fast
slack          pass    setup +0.093 ns (func, slow), hold +0.092 ns
                       (shift, fast); 29,393 endpoints timed
clocks         pass    clock slew at most 60 ps typical
electrical     pass    19 of 19; 26 board-facing pad pins held to their
                       tables
sdc            pass    23 of 23
constrained    pass    19 of 19; rst_n in shift mode timed by its 40 ns
                       maximum delay alone
exceptions     pass    28 exceptions over 5,771 endpoints
goals          pass    die area 7,243,418.6 um2 (at most 7,243,419),
                       throughput at least 25.0 frame bytes per us
record         pass    19 of 19 figures within 2% of run 15
=============  ======  ===================================================

The three control mutants that survive are the ones listed in
``tb/README.rst``. Two more were set aside by the command's own rule, as
changes of a RAM's idle pins or of scan mode alone.

3. Worst paths
==============

Functional mode, slow corner, setup: a frame builder state register into
the calibration control's fresh flags.

.. code-block:: text

   Startpoint: u_core.u_frame.state[3]$_DFF_PN0_ (clk_core)
   Endpoint:   u_core.u_cal.u_control.fresh[10]$_DFFE_PN1P_ (clk_core)
    11.6512   data arrival time
    11.7442   data required time (capture clock 12.1064, uncertainty -0.2885,
              pessimism +0.2871, setup -0.3608)
     0.0929   slack (MET)

Shift mode, fast corner, hold: an SPI write word into a register of the
register file, with the four clocks on the tester's one waveform.

.. code-block:: text

   Startpoint: u_core.u_spi.write_data[14]$_DFFE_PN0P_ (clk_spi)
   Endpoint:   u_core.u_regs.tone_inc[46]$_DFFE_PN0P_ (clk_core)
     1.2212   data arrival time
     1.1292   data required time (uncertainty +0.05, hold -0.1012)
     0.0920   slack (MET)

The worst recovery path runs from the core reset synchronizer through the
reset tree to the falling-edge host registers, with +1.916 ns. The full
reports are in ``build/signoff/grackler/timing/MODE/CORNER``.

4. Own checks and hand-off
==========================

Every own check passed. The figures are below.

=====================  ====================================================
Check                  Result
=====================  ====================================================
floorplan              starting utilization 52.3%
clock report           insertion 2.819 ns slow and 1.378 ns fast, skew
                       with SRAM latency 0.410 ns slow and 0.329 ns fast
hold buffers           4.64% of the cell area
TopMetal2 spacing      pass
signal layers          53,148 routed nets end at Metal5, 55 port pins
                       on TopMetal2 left out
scan shift             11 of 11 chains over 1,420 cycles
four-state reset       every output known over 3,000 ns
pad list               the fresh list equals ``doc/pad_list.rst``
=====================  ====================================================

The views read back. The LEF has 55 signal pins, and VDD, VSS, IOVDD and IOVSS
hold 8, 8, 6 and 6 bond pads. The netlist has 54,150 instances with 6,100 scan flops and
1,284 clock tree buffers. The timing from the netlist, SPEF and constraints
equals the flow's final report (functional, slow: +0.093 and +0.214 ns;
shift, fast: +3.043 and +0.092 ns). Both bad inputs failed as expected.
``doc/pad_list.rst`` and ``doc/clock_report.txt`` were written from this
run's database. They differ from run 15's copies, which the run compared,
only in the line that names the run.

5. Against run 12
=================

The changes since run 12 are the new locked limits, the reset trees and the
shift-mode treatment of rst_n (run 14), the lane gate clones (run 13), and
the routed repair of the input pads' core-side pins (run 15). The main
figures moved as follows.

=========================================  ===============  ===============
Figure                                     Run 12           Run 16
=========================================  ===============  ===============
verdict                                    SIGNOFF OPEN     SIGNOFF PASS
                                                            (release)
setup WNS, functional, slow (ns)           +0.047           +0.093
hold WNS, shift, fast (ns)                 +0.059           +0.092
reset recovery WNS, functional, slow (ns)  +0.047           +1.916
reset removal WNS, functional, fast (ns)   +0.391           +0.376
hold delay cells on a reset trunk          1 (hold12875)    0
insertion delay, slow / fast (ns)          2.800 / 1.383    2.819 / 1.378
skew with SRAM latency, slow / fast (ns)   0.494 / 0.343    0.410 / 0.329
widest lane spread, slow (ns)              0.427 (lane 1)   0.197 (lane 6)
hold buffers, share of cell area           4.90%            4.64%
cell area (um2)                            875,709          875,352
power, bench workload (mW)                 102.46           102.50
make signoff, clean checkout (s)           5,645            2,862
=========================================  ===============  ===============

The release run is shorter mostly because a release leaves out the kit's
extra DRC rules.

6. Stage times
==============

==========  ===========
Stage       Time (s)
==========  ===========
1_synth     30
6_place     77
7_1_tree    59
7_2_shift   14
8_grt       89
9_route     614
10_1_eco    272
10_2_eco    140
11_final    69
12_gds      298
views       33
sign-off    about 1,000
==========  ===========

Sign-off's DRC took 891 s without the extra rules, against 2,412 s with them
in run 14.

7. Not run or estimated
=======================

- The kit's extra DRC rules were not run on this layout. Run 14 passed them
  on the layout from before the test_mode pad buffer.
- DRC and LVS take the SRAMs, pads and bond pads as black boxes, and the
  antennas of the pads' inputs are not checked, for want of antenna areas
  in their LEF.
- The SRAMs' internal clock latency in the clock report comes from their
  Liberty windows, so figures that include it are estimates.
- Power comes from a bench run without cell delays, so glitch power is
  left out.
