..
   =============================================================================
   22_exact_rebuild.rst       Cause of the varying netlist and stage repeats
   =============================================================================

=========================================================
Run 22: cause of the varying netlist, and stage repeats
=========================================================

1. Symptom
==========

Run 21 and build C of run 19 built release 1.2 from equal sources, and
their netlists differed in the order of about 280 assign statements of
aliased adder nets. From global routing on the two layouts differed, with
a setup slack of +0.182 ns against +0.029 ns. Release 1.2's commit
therefore does not rebuild run 21's layout, and no metal-only change can
be made on it.

2. Synthesis
============

Four synthesis runs of commit 5db0a38 (release 1.2's sources), two with
different build folders in one checkout and two in clones of different
folder names, gave four different netlists. Sorted line by line, the four
were equal, and every differing line was an assign statement. The runs
below narrowed the cause.

=========================================================  ============================
Runs of ``flow/synth.tcl``                                 Netlists
=========================================================  ============================
two build folders, one checkout                            differ
two clones in folders of different names                   differ
two runs with address randomization off (``setarch -R``)   differ
three runs with one read_slang thread (``--threads 1``)    differ
=========================================================  ============================

With both settings, the script was run again with an RTLIL dump after each
step. The dumps after reading, after the coarse and after the fine generic
synthesis were equal, and the dump after the first ``splitnets`` differed.
Run on the fine-synthesis dump read into a new process, ``splitnets``,
``rename`` and ``opt -purge`` gave equal results twice. splitnets keeps the
wires that it splits in a map ordered by the wire's address in memory, and
adds the single-bit wires to the module in that order. The heap addresses
of the in-process design vary between runs even with randomization off, so
the order of the new wires, and with it the order of the assign statements
that ``opt_clean`` and ``write_verilog`` leave, follows the heap.

No option of the pass orders its work list. The synthesis step now sorts
the block of assign statements that ``write_verilog`` writes at the end of
the module (commit ff5add6), and fails if the statements are not one
block. Two runs in clones of different folder names then wrote equal
netlists (digest b3aafe42).

3. Later stages
===============

Two clones of commit ff5add6, in folders of different names, each ran
``make gds`` with an empty build folder at the flow's pinned thread counts
(4 up to placement, 8 from the clock tree on), side by side. Every stage's
database was compared byte for byte. The SPEF files carry a date line and
were compared without it, the GDS by ``scripts/gds_digest.py``, which
zeroes the record timestamps.

=================  ============================================
Stage              Two builds
=================  ============================================
1_synth.v          equal
2_floorplan.odb    equal
3_macros.odb       equal
4_scan.odb         equal
5_pdn.odb          equal
6_place.odb        equal, with its spare list and scan chains
7_cts.odb          equal, with 7_1_tree.odb
8_grt.odb          equal
9_route.odb        equal, SPEF equal but for the date
10_eco.odb         equal, with 10_1_eco.odb; SPEF equal but for the date
11_final.odb       equal, with its DEF and netlist; SPEF equal but for the date
grackler.gds       equal digests, 3368cf6b...27aebf93
=================  ============================================

No stage after synthesis needed a change. The GDS digest of both builds,
3368cf6baefc31ba56c3bc61f503ae2dea07b3c6e0297de785e50b1c27aebf93, is that
of run 21's GDS. Commit ff5add6 changes nothing but the order of the
assign statements, so run 21's synthesis happened to write the order that
the layout takes from the sorted netlist, and ff5add6's flow rebuilds
release 1.2's layout. Build C of run 19 took another order and another
layout. Both builds were stopped once
during the repair on the routed database, and make restarted them from
that stage.
