..
   =============================================================================
   20_releases.rst            Releases 1.0 and 1.1 rebuilt from af77e1b
   =============================================================================

=================================================
Run 20: releases 1.0 and 1.1 rebuilt from af77e1b
=================================================

1. Run
======

``make releases`` was run once in the main checkout, on 15 cores shared
with the dev builds of run 19. It cloned the checkout into
``build/releases/src``, checked out commit af77e1b, and ran that commit's
own ``make signoff SIGNOFF_ARGS=--release`` there with an empty HOME. It
then compared both GDS files with run 18's digests in
``runs/release_gds.sha256``, and ran the comparison's bad input. It took
6,200 s (01:05 to 02:49).

2. Results
==========

Both configurations signed off, and both GDS files equal run 18's once the
record timestamps are zeroed.

=============  =====================================================  ================================================================
Release        Sign-off                                               GDS digest (``scripts/gds_digest.py``)
=============  =====================================================  ================================================================
1.0            SIGNOFF PASS grackler: 29 passed; not applicable:      570bca6b125388e1e8b42b43b407e397ae952b79886117ce5077c24fe0706401
               lock, frozen, rebuilt, levels, faults
1.1            SIGNOFF PASS grackler_eco1: 30 passed; not             49423eb9926442d30e6055962140420f33312c95aefe46c1f80881e9de1de7ce
               applicable: lock, rebuilt, levels, faults
=============  =====================================================  ================================================================

The own checks and the read-back of the views passed on both databases, and
the read-back and the pad-list comparison failed on their bad inputs as
they should. ``scripts/release_digest_check.sh`` failed on
``tests/cases/release_digest/one_digest_changed.sha256``, whose release
1.0 digest differs in its last digit.

The lock was not compared. ``build/releases/src`` has no lock folder beside
it, so sign-off reported the lock check as not applicable, and each
configuration counts one check fewer than in run 18 (30 and 31). The
locked limits themselves are included from ``signoff/grackler.limits.toml``
of af77e1b, which is unchanged since release 1.0.

3. Sources of release 1.2
=========================

Commit 2a1626d applied release 1.1's four patches to the sources. The
patched copy that this run's ``make eco1-src`` wrote from af77e1b
(``build/releases/src/build/eco1/src``, 50 files) was compared with the
main checkout at commit b5e5bbf, file by file. The RTL, the model, the
generator, the vectors and the bench's modules are equal. Three files
differ, in the paths of the copy alone and the bench notes' wording:

===================  =============================================================
File                 Difference
===================  =============================================================
design.json          34 paths without the copy's folder ``build/eco1/src/``
tb/grackler_tb_pkg   the vector folder ``tests/cases/`` in place of the copy's, and
.sv                  its comment
tb/README.rst        the vector folder, and the counter clear described as the
                     bench's own behaviour instead of release 1.1's addition
===================  =============================================================
