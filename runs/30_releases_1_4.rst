..
   =============================================================================
   30_releases_1_4.rst        Releases 1.3 and 1.4 rebuilt from 2443f2a
   =============================================================================

==================================================
Run 30: releases 1.3 and 1.4 rebuilt from 2443f2a
==================================================

1. Run
======

``make releases-1.4`` was run once in a clean clone of commit b495c4a,
which adds it, with an empty build folder and an empty HOME, on 15 cores
shared with the front checks, placement runs and power trials of the same
day. It cloned the checkout into ``build/releases_1_4/src``, checked out
2443f2a, and ran that commit's ``make signoff SIGNOFF_ARGS=--release``
there with an empty HOME of its own. It then compared both GDS files with
the digests of releases 1.3 and 1.4 in ``runs/release_gds.sha256`` and ran
the comparison's bad input. It took 9,292 s (20:24 to 22:59) and exited 0.

The stages below are the times at which their outputs were written.

==========================================  =====
Stage                                       Time
==========================================  =====
clone and checkout of 2443f2a               20:24
release 1.3 synthesis written               20:25
release 1.3 final database                  21:20
release 1.3 GDS, digest checked             21:32
release 1.4 ECO final database              21:45
release 1.4 GDS                             22:02
both sign-off runs ended                    22:56
hand-off files, bad inputs, digest check    22:59
==========================================  =====

2. Results
==========

Both configurations signed off, and both GDS files equal the committed
digests once the record timestamps are zeroed.

=======  ===============================================  ==================================================================
Release  Sign-off                                         GDS digest (``scripts/gds_digest.py``)
=======  ===============================================  ==================================================================
1.3      SIGNOFF PASS grackler: 29 passed; not            b61b9753d85412cb306c860347325c3c83768dc1529d9340a9a65c37a922703a
         applicable: lock, frozen, rebuilt, levels,
         faults
1.4      SIGNOFF PASS grackler_eco2: 30 passed; not       3d877611cd4bc60203d0016ec872201c9cf7ec0a4156d72cebf038dd3f170ccd
         applicable: lock, rebuilt, levels, faults
=======  ===============================================  ==================================================================

The lines of the log that give the verdicts and the comparison are below.

.. code-block:: text

   SIGNOFF PASS grackler: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS grackler_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
   equal: release 1.3 build/releases_1_4/src/build/grackler/grackler.gds b61b9753...a922703a
   equal: release 1.4 build/releases_1_4/src/build/eco2/grackler/grackler.gds 3d877611...f170ccd
   PASS: 2 release GDS equal to runs/release_gds.sha256
   release_digest_check_1_4 failed on its bad input, as expected

Release 1.4's configuration passed frozen 11 of 11, goals 7 of 7 (0 cells
added, removed, moved or resized, 20 nets rerouted against the bound of
20), equivalence and the RTL match 6 of 6, gate-level simulation 24 of 24,
DRC with the main rules, LVS 27 of 27 and the record 19 of 19. Its
figures are run 29's: setup slack +0.287 ns, hold slack +0.083 ns and
104.16 mW. Inside 2443f2a's own run, the own checks passed on both final
databases, release 1.3's GDS matched its digest before the ECO started,
the stricter antenna deck found no marker on either GDS and 480 on each
copy without diodes, and every bad input failed as it should, among them
equivalence on a wrong select ("2 of 6100 registers' next states
differ").

The lock was not compared. ``build/releases_1_4/src`` has no lock folder
beside it, so sign-off reported the lock check as not applicable, and
each configuration counts one check fewer than in run 29 (30 and 31). The
kit's extra DRC rules are left out of a ``--release`` run, as in run 29.

3. Hand-off files and power
===========================

The hand-off files that 2443f2a's ``make eco2-handoff`` wrote in this run
were compared with the committed ones. ``spare_cells.rst`` and
``clock_report.txt`` equal ``doc/spare_cells.rst`` and
``doc/clock_report.txt`` but for the header line that names the run (not
named here, run 29 there). ``pad_list.rst`` equals ``doc/pad_list.rst``
but for that line, which names run 16 there.

Sign-off's power run of release 1.4 wrote an instance table
(``power/instances.tsv``) and an activity file equal byte for byte to run
29's. ``make power-breakdown`` on this run's sign-off folder and database
wrote the tables of ``runs/31_power_tables.rst`` again, equal but for the
banner's file name, and ``make power-breakdown-bad-input`` failed on its
three bad inputs as it should.

4. What was not run
===================

The kit's extra DRC rules did not run on this run's GDS files; they passed
in run 28 on an ECO GDS of the same digest. ``make releases-1.1`` was not
run again. Run 20 is its last run.
