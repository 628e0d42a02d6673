..
   =============================================================================
   28_eco2.rst                Release 1.4 ECO on release 1.3's database
   =============================================================================

=================================================
Run 28: release 1.4's ECO on release 1.3's layout
=================================================

1. Run
======

Run 26's database was copied into the build folder of main, and ``make
eco2-synth eco2-views`` from the working tree that became commit 0d7baf5
compared its GDS with release
1.3's committed digest (equal), synthesized the patched copy, ran the ECO,
the release 1.3 final stage, GDS script and views. Sign-off then ran on
``signoff/grackler_eco2.toml`` with ``--record`` and without
``--release``, beside the own checks on the ECO database, the read-back of
its views, the stricter antenna deck on its GDS, and the bad inputs of the
spare check, the digest comparison and equivalence. This is not the
release run of release 1.4, which must be a clean-checkout ``make signoff
SIGNOFF_ARGS=--release`` of one commit.

The ECO took spare_58's flop, MUX2 and buffer for the register, spare_59's
NAND2 and AND2 for the read-back, and spare_63's AND2 and XOR2 for bit 13 of
the DAC register, and routed the 20 nets whose pins changed with every
other wire held (flow description, section 15). The first routing round
left one spacing violation at a reset pin of the calibration control, and
the second round, which chose the next reset leaf, routed clean.

While sign-off ran, ``make eco2-slack`` found the ECO scripts newer than
the database (commit 46c7417 changed two report lines and a comment) and
built the ECO again. Its final DEF and netlist equal those of the first
build byte for byte, and the GDS was not rebuilt, so the checks that read
the database before and after saw the same layout. The GDS digest is
3d877611cd4bc60203d0016ec872201c9cf7ec0a4156d72cebf038dd3f170ccd, equal
to that of two trial builds of the ECO on the same database, one of them
at 1 thread.

2. Sign-off
===========

.. code-block:: text

   SIGNOFF PASS grackler_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The lock was compared (1 of 1). The record check was not applicable,
because the run wrote ``grackler_eco2``'s rows of ``runs/signoff.csv``
itself. The table gives the checks that concern the change.

=============  ===================================================================
Check          Result
=============  ===================================================================
frozen         11 of 11: 0 cells added, removed, moved or resized, 20 nets rerouted
               against the bound of 20; base layers, placement, ports, pins, pin
               order, outline and clock tree kept, TopVia1 to TopMetal2 unchanged
equiv          6 of 6 against the synthesis of the patched RTL, the spare flop
               paired with ``u_core.u_regs.dac_offset_binary_q`` by its function
rtl            6 of 6
gatesim        24 of 24, the DAC code runs of ``sync_offsets`` among them
electrical     19 of 19
slack          39 of 39, setup +0.287 ns (functional, slow), hold +0.083 ns
               (functional and shift, fast), as release 1.3
bench,         18 of 18; lines 99.0%, branches 97.8%; 29 of 30 and 18 of 20
coverage,
mutants
drc, lvs       0 violations with the main and the extra rules (863 rules and
               density, 5,423 s); LVS 27 of 27
power, ir      104.16 mW; 0.58% on VDD
goals          7 of 7, nets_rerouted 20 (at most 20), cells added, removed,
               moved and resized 0
=============  ===================================================================

3. Changed endpoints
====================

``make eco2-slack`` timed the changed endpoints on both databases. The
table gives setup and hold slack in ns at the functional mode.

==========================  ======  ==============  ==============
Endpoint                    Corner  Release 1.3     Release 1.4
==========================  ======  ==============  ==============
read_data[5] D              slow    3.587, 0.713    3.582, 0.713
read_data[5] D              fast    7.452, 0.258    7.450, 0.258
dac_data_q[13] D            slow    3.222, 0.855    1.822, 1.362
dac_data_q[13] D            fast    7.189, 0.316    6.738, 0.453
spare_58_flop D (new bit)   slow    tied low        4.960, 1.166
spare_58_flop D (new bit)   fast    tied low        8.017, 0.402
==========================  ======  ==============  ==============

In shift mode the setup slack of these endpoints is above 31 ns and their
hold slack equals the functional one.

4. Own checks
=============

Every own check passed on the ECO database: clock report (skew 0.396 ns
slow and 0.242 ns fast, with the used spare flop counted as a register),
hold buffers 0.77%, TopMetal2 unchanged and spacing, scan shift (11 chains
over 1,438 cycles, spare_58_flop in its chain), four-state reset, signal
layers, spare check with the 7 used cells listed (86 groups, 1.94%), pad
list equal to release 1.0's, and clock slew. The first run of the own
checks failed the clock report, which found no spare list in the ECO's
build folder. The own checks first passed it release 1.3's list without
the used cells (commit a152d55). The ECO stage now writes that list into
its own build folder instead, where the clock report looks by default, and
the own checks are release 1.3's again; on run 28's database, with the list
written by hand as the stage writes it, every own check passed again. The
views read back. The stricter antenna deck
found no marker on the ECO's GDS and 480 on its copy without diodes. The spare check failed on its
four bad inputs, the digest comparison on release 1.3's digest with one
digit changed, and equivalence on the copy whose write select is
write_data[4] (``u_core.u_dac.dac_data_q[13]`` and
``u_core.u_regs.read_data[5]`` differ), each as it should.

5. Not done
===========

The release run of release 1.4, a clean-checkout ``make signoff
SIGNOFF_ARGS=--release`` that rebuilds release 1.3, compares its digest and
signs off both configurations, was not made. Release 1.4's hand-off files
(spare list with the used cells marked, clock report) were not written.
