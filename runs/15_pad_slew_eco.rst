..
   =============================================================================
   15_pad_slew_eco.rst        Routed repair of an input pad's slew
   =============================================================================

============================================
Run 15: routed repair of an input pad's slew
============================================

1. Cause and fix
================

Run 14 failed sign-off's electrical check on one pin in both modes:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_test_mode/p2c 1.224 ns (at most 1.2)

The core-side output of the test_mode pad drives the test multiplexers and
the reset bypass gates across the core. The routed repair of
``flow/eco.tcl`` left out every pin whose name starts with ``u_pad_``, to
skip the board-facing pad pins, which sign-off holds to the pads' delay
tables, and so it never saw this one. It now leaves out only the ``pad``
pins, and an input pad whose core-side pin is over its limit gets a
sg13g2_buf_8 at the nearest point of the core, since the pad cell has no
larger size.

2. Run
======

Run 14's routed database (``9_route.odb`` with its parasitics) was taken
through both rounds of the routed repair and the final stage of commit
30da823 in a scratch build. The repair record shows the new buffer:

.. code-block:: text

   round 1: u_pad_test_mode sg13g2_IOPadIn drives its net through u_eco_slew_12
   round 1: 44 misses, 24 drivers mended
   after sizing: 0 misses

``signoff run --record`` then judged that database with every check but DRC
and LVS, which need the GDS, and renewed ``runs/signoff.csv``. 27 checks
passed, electrical with 19 of 19 items, and the verdict was SIGNOFF PARTIAL
for the two checks left out. Setup (+0.093 ns, functional, slow) and hold
(+0.092 ns, shift, fast) are as in run 14, and the clock report is
unchanged.

===================================  ===========  ===========
Figure                               Run 14       Run 15
===================================  ===========  ===========
electrical                           17 of 19     19 of 19
u_pad_test_mode/p2c slew, slow (ns)  1.224        within 1.2
setup WNS, functional, slow (ns)     +0.093       +0.093
hold WNS, shift, fast (ns)           +0.092       +0.092
power, bench workload (mW)           not read     102.50
===================================  ===========  ===========

DRC and LVS of this layout were not run here. The release run checks both
on the GDS that its flow rebuilds from a clean checkout.
