..
   =============================================================================
   33_priced_trials.rst       Power measures priced at the clock tree stage
   =============================================================================

=====================================================
Run 33: power measures priced at the clock tree stage
=====================================================

1. Method
=========

Each measure of release 2.0 was priced once, on top of the ones before
it, with the clock tree of run 32 in place from the first trial on. Each
trial took the RTL as it stood after the measure through the flow of
commit e606d50 to the clock tree stage (``7_cts.odb``) at 4 threads.
``scripts/power_estimate.sh`` then ran sign-off's power check on that
database, which simulates the bench's workload on the database's own
netlist over the steady window and stops at extraction, and
``scripts/power_estimate.tcl`` priced every instance with that activity on
the placement's wire estimate, grouped as sign-off groups them. The same
pricing of release 1.3's tree-stage database with its own activity gives
109.56 mW and 49.61 mW of core logic, against 109.57 mW and 49.68 mW that
sign-off measured on release 1.4's routed layout over the same window, so
the method stands within about 0.1 mW there.

The trials' RTL was: T0, release 1.4's (commit 9f12890); T1, with the
register-group gates of the register file, sample capture, ADC receivers,
ports, frame builder, tone unit and calibration engine (commit 117cd9d);
T2a, T1 with the SRAM wrappers' read and write enables; T2, every measure
(commit d7de0c6), with the lanes' stage and readout gates and operand
hold.

2. Results
==========

Powers are in mW at the typical corner over the steady window. The core
logic is the sum of the clock network, registers and logic, against the
goal of 35 mW, and the total is against 95 mW.

======================  =====  =========  =====  ==========  ======  =====  =====
Trial                   Clock  Registers  Logic  Core logic  Macros  Pads   Total
======================  =====  =========  =====  ==========  ======  =====  =====
release 1.3 tree stage  21.40  20.67      7.55   49.61       34.85   25.10  109.56
T0 tree resized         12.42  20.55      7.62   40.59       34.86   25.06  100.50
T1 register gates       10.88  15.26      7.59   33.73       34.85   25.07  93.65
T2a macro enables       11.09  15.29      7.56   33.93       20.94   25.07  79.94
T2 lane stage gates     11.76  13.74      7.44   32.93       20.91   25.06  78.91
======================  =====  =========  =====  ==========  ======  =====  =====

The measures' savings against run 31's estimates follow. The trees of T1
and T2 carry the new gates' buffers, so a measure's figure includes the
tree that it needs.

==============================================  ========  ===========================
Measure                                         Saved     Estimate of run 31
==============================================  ========  ===========================
tree resized, spare flops on leaf clusters      9.02      8.90 and part of 0.84
register-group gates and tighter calibration    6.86      11.19 and part of 2.66
enables
SRAM read and write enables                     0.32      0.40
lane stage and readout gates, operand hold      1.00      2.64, 0.96 and part of 2.66
==============================================  ========  ===========================

The register-group gates saved 5.29 mW of register power and 1.54 mW of
clock network. Run 31's estimate of 11.19 mW took Q toggles as a bound for
9.01 mW of it. The lane stage gates saved 1.55 mW of register power but
cost 0.67 mW of clock network, because each of the 48 new gates drives a
buffer of its own beside it.

3. The macro figure
===================

The timer's power analysis prices each clock pin state of a macro with
the pins taken as independent. Release 1.4's wrappers tie REN or WEN, and
the product of the duties is then exact. Release 2.0's wrappers drive REN
and WEN as parts of MEN, so the timer takes the share of reads as the
square of MEN's duty, about 0.38 for a lane's port A instead of 0.62. Its
macro figure fell by 13.9 mW in T2a, while the macros' clock pins, priced
from the joint states of the enables with the Liberty energies, draw
33.63 mW against 33.95 mW in T1. The enables therefore save 0.32 mW, and
sign-off's power figure of release 2.0 counts 13.59 mW too little. T2
stands for 92.50 mW. ``scripts/power_breakdown.py`` gives both figures for
the signed-off layout (run 35).

4. Not checked
==============

The trials were not routed, and the pricing uses the placement's wire
estimate. The sequencer's own register groups were not gated in these
trials. Timing at the tree stage of T2 was -0.044 ns of setup in
functional mode at the slow corner and +0.080 ns of hold at the fast
corner, with the clock tree's insertion delay at 3.514 ns and skew at
0.471 ns on the placement estimate (release 1.3's tree stage: 3.257 ns and
0.330 ns, which routing brought to 2.719 ns and 0.396 ns).
