..
   =============================================================================
   25_release_candidate.rst   Raised estimate at global route, release figures
   =============================================================================

====================================================================
Run 25: raised capacitance at global route, and the release figures
====================================================================

1. Run
======

Run 24's database up to the clock tree stage was taken over, and the flow
of commit b5042e2 rebuilt it from global routing on, with the design and
setup repair of that stage on 25% more capacitance on Metal2 to Metal5.
Since the flow repeats every stage exactly (run 22), this equals a build
of b5042e2 from its RTL. ``make signoff`` then built the views and ran the
own checks, the read-back, the bad inputs and the stricter antenna deck.
Sign-off itself refused ``--release`` together with ``--record``, so the
figures were written by two runs of ``signoff run --record --only`` over
the checks that give them: design, size, bench, placement, slack,
exceptions, sdc, power and routing, then constrained, clocks, corners,
parasitics and electrical. All of them passed, and
``runs/signoff.csv`` was committed from these runs as 0924f09.

2. Timing
=========

=====================  ==========  ==========
Stage (func, slow)     Run 24      Run 25
=====================  ==========  ==========
global route           +0.459 ns   +1.016 ns
detailed route         -0.729 ns   +0.286 ns
final                  -0.179 ns   +0.287 ns
=====================  ==========  ==========

The repair at global route inserted 829 buffers in 693 nets, against 479
in 417 nets in run 24, and resized 84 cells against 40. Hold passed at
+0.083 ns at the fast corner, and the hold buffers take 0.78% of the cell
area. Detailed routing took 1,820 s, beside run 24's sign-off.

3. Clock
========

=====================  =============================================
Figure                 Run 25
=====================  =============================================
insertion, slow        2.719 ns, ``u_core.lanes[6].u_lane.sum_read_q[1]``
skew, slow             0.396 ns, from ``u_core.u_capture.adcs[0].sample_q[85]``
                       (2.323 ns)
skew, fast             0.242 ns
spare flops, clk_core  2.374 to 2.626 ns, inside the flops' 2.323 to 2.719 ns
=====================  =============================================

4. Own checks
=============

Every own check passed: floorplan check (utilization 52.7%), clock report,
hold buffers (0.77% by the check's count), TopMetal2 unchanged and
spacing, scan shift (11 chains over 1,438 cycles), four-state reset,
signal layers, spare check (86 groups, 1.94% of the standard-cell area),
pad list equal to release 1.0's, and clock slew. The view read-back passed,
and the bad inputs of the read-back, the pad list and the spare check
failed as they should. The stricter antenna deck found no marker on the
GDS, and 480 on the GDS without its diodes. ``make signoff`` itself ended
with status 1, because of the refused sign-off run.

Runs 26 and 27, two builds of the release commit from clean checkouts,
gave every figure of ``runs/signoff.csv`` exactly as this build did
(``runs/26_release_1_3.rst``).
