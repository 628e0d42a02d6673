..
   =============================================================================
   40_release_2_2_candidates.rst   Release 2.2 candidates, runs 40 to 43
   =============================================================================

=============================================
Runs 40 to 43: candidates for release 2.2
=============================================

Each run below was made from a fresh clone with an empty build folder, at
4 threads up to placement and 8 from the tree stage on, except the two
trials, which started from a copied ``6_place.odb`` of the same sources.

1. Run 40: make signoff of abd8dad
==================================

Commit abd8dad is run 39's flow (commit 11373de) with the clock slew rows
taken out of ``tb/pending``. ``make signoff SIGNOFF_ARGS=--record`` built it
and gave the GDS digest of run 39 (557eba58...f3e32681). Sign-off gave
SIGNOFF FAIL with 28 checks passed and one failed:

.. code-block:: text

   FAIL  clocks       27 of 28 items passed, 279 s
         fail port_skew/func/slow_1p08V_125C/clk_adc1: 0.55355 ns (at most 0.5),
         u_core.u_adc1.shift_word[96]$_DFF_P_/CLK at 2.265, mean 1.711;
         1 of 15 port registers over

The register clock pins met 150 ps at the typical corner in both modes.
Every other check passed: setup +0.103 ns (functional, slow), hold
+0.057 ns (fast), electrical 19 of 19, DRC 0 with the main and extra rules,
LVS 27 of 27, gate-level simulation 24 of 24, power 78.908 mW with
32.975 mW of core logic. The own checks passed the clock-path slew in both
modes at every corner (worst 0.228 ns at the spi_sclk pad output, slow),
the clock report (skew 0.412 ns, insertion 2.813 ns, slow), the hold
buffers (1.30%) and the strict antenna deck (no marker), and failed the
spare share (2.038%).

The port register shift_word[96] of ADC 1 stands about 1 mm from the rest
of its tree. Its clock came through the buffer beside it and, since run
39's flow had moved that buffer ahead of the repeater pass, a repeater in
front of it; the run from the root to the tree had two repeaters where one
had stood. Neither change served the clock slew misses of run 38.

2. Run 41: make gds of fab8af9
==============================

Commit fab8af9 differs from abd8dad in comments and documents only.
``make gds`` from a fresh clone gave the same GDS digest as runs 39 and 40,
557eba580d18efec2af991003ba7bb165b6dd6bbcbc0d1b73385c574f3e32681.

3. Run 42: trial of ac6e72f
===========================

Commit ac6e72f puts the repeater pass back ahead of the buffers beside far
registers, with one repeater halfway. The trial ran from run 40's
``6_place.odb`` to the GDS. The clock-path slew check then failed at the
slow corner on two pins, the inputs of the buffers beside two clk_adc1
registers at the end of about 1 mm of wire (``u_clock_near_30`` and
``u_clock_near_31``, 0.261 ns against 0.25 ns); it passed at the typical
and fast corners. Flow slack: setup +0.152 ns, hold +0.074 ns.

4. Run 43: make signoff of be9c011
==================================

Commit be9c011 gives a register more than 600 um from its clock driver an
sg13g2_buf_8 halfway in place of a buffer beside it. ``make signoff`` from
a fresh clone: the clock-path slew check passed in both modes at every
corner (worst 0.228 ns, the spi_sclk pad output, slow; 0.131 ns at the
register clock pins, typical), and sign-off's clocks check passed all 28
items. Sign-off electrical failed on one pin in both modes:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 112 s
         fail slew/func/slow_1p08V_125C: 1 pins over; worst
         u_core.u_tone.u_table1.u_macro/A_DIN[0] 0.6159 ns (at most 0.5952)

The routed repair had listed this pin but reported it "not found": its
name lookup escaped every bracket, also the bus bit of the SRAM pin, so
the driver, u_core.u_tone.table_data_q[0], was never sized. Commit 2b70339
escapes only the instance part. Its repair, run on a copy of run 43's
``9_route`` database, sized that flop up to sg13g2_sdfrbpq_2 and left no
pin over its limit ("after sizing: 0 misses"); that trial was stopped
after the sizing. Sign-off of run 43 ran on beside the release build (run
44) and passed lvs, ir, macros, routing, gatesim, rtl and mutants. It was
stopped during drc once run 44's sign-off was under way, so it wrote no
report; its slack figures in ``runs/runs.csv`` are the flow's (setup
+0.277 ns, hold +0.078 ns).
