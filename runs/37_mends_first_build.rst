..
   =============================================================================
   37_mends_first_build.rst   First build of the readout and shift mends
   =============================================================================

==================================================
Run 37: first build of the readout and shift mends
==================================================

1. Run
======

Commit 80139fd, release 2.0 with the readout restart, scale shift and DAC
relation mends, was built by ``make signoff`` from a fresh clone with an
empty build folder and an empty HOME, at 4 threads for placement and 8 for
routing. The flow reached the GDS in 49 minutes. Sign-off was stopped after
20 of its 33 checks, because its bench had failed on an assertion of the
new RTL, and the layout was built again from the mended assertion (run 38).

2. Findings
===========

The bench passed 13 of its 18 items. Five locked runs (workload,
cal_degenerate, cal_partial, unit_resets, chip_reset) stopped on the new
assertion in the calibration engine:

.. code-block:: text

   FAIL  bench        13 of 18 items passed, 165 s
   calibration_engine.sv:232: Assertion failed ... solve_only_while_solving

job_solve is loaded at step 0 of a job, so at step 0 it still holds the
previous coil's flag, and ``solving`` may already be clear after the
weights were applied. The assertion was not wrong about the design, only
about that cycle, and it now checks from step 1 on (commit 183cf6d). The
front-end run before the commit of 80139fd had been made with an earlier
form of the assertion, which read_slang could not read in the equivalence
proof, so the committed form was never simulated before this run.

That edit alone changed the synthesized netlist (42,660 cell lines against
42,499), because Yosys removes assertion cells only after the generic
optimization and the extra comparison moves the order of the cells that
ABC sees. Removing the assertions before any optimization did not make the
netlist independent of them either (two assertion texts still gave 42,494
and 42,648 cell lines), so the flow was left as it is and the layout was
built again.

3. Sign-off figures
===================

The checks that ran gave the figures below. Timing passed every item
except the pending row of run 35's removal miss, under which nothing failed
any more. The removal repair of commit 35baeda inserted no delay cell
(``reset tree buffers behind a delay cell for removal: 0`` in both rounds),
since no reset pin was within 20 ps of a removal miss on the routed
database. Removal met on this layout without it, so the repair is still
unproved on a full build.

=================================  ==========  ==========
Figure                             Run 35      Run 37
=================================  ==========  ==========
setup slack, functional, slow      +0.939 ns   +0.564 ns
hold slack, fast                   -           +0.079 ns
removal slack, fast                -0.003 ns   +0.156 ns
dac_data setup, slow               seven       +0.647 ns
                                   cycles      at four
dac_data setup, fast               seven       +1.165 ns
                                   cycles      at four
=================================  ==========  ==========

The clocks check failed at the typical corner on 4 of 6,193 clock pins,
worst 372.81 ps at spare_18_flop/CLK against 150 ps. The spare flops 17,
18 and 19 in the top spare row (y = 2,056 um) are each clocked by their own
buf_8 leaf, placed beside the nearest register leaf buffer at y = 1,141 um,
some 920 um away. Run 35 did not show it because its leaf buffers lay
elsewhere. Routing, antennas, electrical, crossings, equivalence and the
timing set-up checks passed. Coverage stopped with the bench, and DRC, LVS,
power, gate-level simulation and mutants did not finish.
