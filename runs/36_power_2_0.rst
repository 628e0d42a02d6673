..
   =============================================================================
   36_power_2_0.rst           Power of release 2.0's build against release 1.4
   =============================================================================

==================================================
Run 36: power of release 2.0's build
==================================================

1. Run
======

``make power-breakdown`` divided sign-off's power run of run 35 (commit
ea76a70) over the bench workload's steady window, 464.5 us to 889.6 us,
with run 35's final database. The generated tables are
``runs/36_power_tables.rst``, beside release 1.4's over the same window in
``runs/31_power_steady.rst``. Every table adds up to sign-off's total
within 0.01 mW.

2. Results
==========

Powers are in mW at the typical corner. The sign-off figures are the
timer's. The corrected macro and total figures take each macro port's
clock pin states from the joint states of MEN, WEN and REN, as section 5
of the tables does.

=========================  ===========  ===========  ======
Kind                       Release 1.4  Release 2.0  Change
=========================  ===========  ===========  ======
clock network              21.107       11.468       -9.64
registers                  20.494       13.444       -7.05
logic                      8.079        7.722        -0.36
core logic, goal 35 (1)    49.680       32.646       -17.03
macros, sign-off           34.826       20.889
macros, corrected          34.826       34.483       -0.34
pads                       25.052       25.033       -0.02
total, sign-off, goal 95   109.573      78.569
total, corrected           109.573      92.163       -17.41
=========================  ===========  ===========  ======

(1) sign-off's figure, whose groups hold the leakage as well.

Both goals are met by sign-off's figures (goals 4 of 4 in run 35), and
the total stays under 95 mW with the macros' accesses counted in full.
The corrected total leaves 2.8 mW to the goal.

3. Measures
===========

Each measure's saving is taken from the trials of run 33, priced one after
another at the tree stage, since the final layout gives only their sum.
The estimates are run 31's.

================================================  =====  ========  ==============================
Measure                                           Saved  Estimate  Note
================================================  =====  ========  ==============================
tree resized, spare flops on leaf clusters        9.02   9.19      estimate 8.90 and a third of
                                                                   0.84 for the spare leaves
register-group gates, calibration groups          6.86   11.19     the estimate took Q toggles
                                                                   as a bound for 9.01 mW
SRAM read and write enables                       0.32   0.40      joint states of the enables
lane stage and readout gates, operand hold        1.00   3.60      48 gate buffers cost 0.67
sum at the tree stage                             17.20  24.38
final layout, core logic and macros               17.37            run 35 against run 29
================================================  =====  ========  ==============================

The clock network of release 2.0 has 150 gates (141 in clk_core, 8 in the
ADC clocks, one gate clone), 142 gate buffers and 360 balance chain
buffers. Every buffer below the taps is an sg13g2_buf_8 or sg13g2_buf_4
(section 3 of the tables), where release 1.4 had sg13g2_buf_16.

4. Not checked
==============

The savings of the single measures are trial figures on the placement
estimate; only their sum is measured on the routed layout. The corrected
macro figure rests on the Liberty energies of the clock pin states and on
the wrappers driving REN and WEN as exclusive parts of MEN, which the
script checks from the enables' duties. Glitch power is left out, since
the activity comes from a simulation without cell delays. One workload
only was priced.
