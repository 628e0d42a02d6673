..
   =============================================================================
   39_clock_tree_mend.rst     Trial of the mended tree stage and antenna margin
   =============================================================================

================================================================
Run 39: trial of the mended tree stage and antenna margin
================================================================

1. Cause
========

Run 38's layout was built again by ``make gds`` from a fresh clone of
0f772df, whose sources and flow are release 2.1's. Its GDS has run 38's
digest (9618367c...6060499c) and its flow slack is run 38's (+0.258 ns
setup, +0.061 ns hold), so its databases stand for run 38's. On them, with
the flow's own extraction:

* The 24 clock tree pins over 0.25 ns at the slow corner were the spi_sclk
  pad output (0.376 ns) and its root buffer's input, one spare flop, and 21
  pins on four tap nets (``clock_tap1_0``, ``clock_tap1_1``,
  ``clock_tap2_0``, ``clock_tap2_1``). Those tap nets measured 1,335 to
  1,548 um across, with 7 to 16 loads each: clock gates of the
  calibration engine, register file, DAC and frame builder in the east,
  and the calibration store's clock pin, hung on taps of columns 0 and 1 up
  to 1,328 um west of them, and the delay chains that the balance had put
  in front of them. The tree stage filled each row's taps in turn and sent
  a pin whose own tap was full to the nearest column with room, while the
  hung pins of a row were spread unevenly over its columns.
* The spi_sclk root buffer stood below the lane 0 macro, 234 um below its
  pad's output, since the macro covers the core edge under the pad and
  legalization moved the buffer out of it. The pad drove 0.101 pF of wire
  round the macro and 15.9 fF of sg13g2_buf_16.
* Spare flops 18, 17 and 31 (0.300, 0.239 and 0.221 ns slow; 219, 175 and
  164 ps typical) each drove from an sg13g2_buf_8 placed beside the nearest
  register leaf buffer, 602 to 905 um from the flop (0.235 pF of wire for
  flop 18 and 0.179 pF for flop 31).
* The four multiplier flops at 151 ps typical (0.204 ns slow) hang on a leaf
  whose buffer stands 224 to 254 um from them.

2. Change
=========

Commit 11373de changes the tree stage and the antenna repair:

* Hung pins are grouped by their own tap cell (row and column), sorted
  across and cut into the fewest groups of at most 7. The group nearest the
  tap stays on it, each other group gets a twin of the tap at its middle on
  the row net, and a row whose buffer already drives 8 taps and twins gets
  a second row buffer beside it. A macro's clock pins count at their
  middle, so that both ports of a two-port macro stay on one net.
* A spare flop with no leaf within 150 um gets an sg13g2_buf_4 beside it,
  on the nearest tap or twin of its row with room within 300 um, or else on
  a new twin at the flop. The balance then chains it like any tree on a tap.
* The ADC and SPI root buffers are sg13g2_buf_8 and stand beside a macro at
  the edge, on the side nearer the pad, rather than behind it.
* The buffers beside far registers come before the repeaters, and every run
  over 400 um gets evenly spaced repeaters.
* Antenna repair at global route, after detailed routing and in the routed
  repair takes every ratio within 10% of its limit as a violation.

The trial started from the rebuild's ``6_place.odb`` and ran the flow from
the tree stage to the GDS with these changes (8 threads), in about 30
minutes.

3. Results
==========

=====================================  ===========================  ===========================
Figure                                 Run 38 (rebuild)             Run 39
=====================================  ===========================  ===========================
tree stage skew, slow / fast           0.446 / 0.366 ns             0.372 / 0.238 ns
tree stage insertion, slow             3.476 ns                     3.361 ns
twins, second row buffers              10, none                     16, 2
spare flops on a buffer of their own   30 (beside leaf buffers)     30 (beside the flop)
setup, functional slow (flow)          +0.258 ns                    +0.103 ns
hold, functional fast (flow)           +0.061 ns                    +0.057 ns
cell area, hold buffer share           841,843 um2, 2.20%           825,568 um2, 1.32%
clock-path slew, slow, worst           0.376 ns (24 pins over)      0.228 ns (none over)
clock-path slew, typical, worst        0.297 ns (2 pins over)       0.143 ns (none over)
register clock pins, typical           0.219 ns                     0.126 ns
register clock pins, slow              0.300 ns                     0.184 ns
skew, slow (own clock report)          0.573 ns                     0.412 ns
insertion delay, slow                  2.934 ns                     2.813 ns
antenna rounds after detailed route    as needed for violations     3 (11, 7 and 1 diodes)
strict antenna deck                    10 markers (ratio 200.54)    0 markers
=====================================  ===========================  ===========================

The clock-path slew is ``scripts/clock_slew.tcl`` with the flow's SPEF, in
both modes at the three corners; every session passed. Its worst pins at
the slow corner are the four clock pad outputs (spi_sclk 0.228 ns, clk
0.205 ns, adc1_clk 0.196 ns, adc0_clk 0.194 ns), then the calibration
multiplier flops (0.184 ns). The strict antenna deck
(``scripts/antenna_strict.sh``) found no marker on the GDS (digest
557eba58...f3e32681). The flow's setup slack fell by 0.155 ns against
run 38, since the tree now differs; sign-off was not run on this trial.

4. Next
=======

The release build is ``make signoff`` of these sources from a fresh clone
(run 40).
