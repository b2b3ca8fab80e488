Release 1.0
===========

Release 1.0 is commit 30eeea6. Its layouts are those of eco-1 and eco-top-1
(DEF checksums f9ed09bd and c47e82b5 for ctp_tile and ctp_top, the same in
the working build, in CI and in the clean clone below).

Clean clone
-----------

A fresh clone of commit 30eeea6 with an empty build folder and an empty HOME
ran ``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff``
(build folder /var/cache/ulexite-rel/clone/build, runs release-tile and
release-top):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--release``: both levels rebuilt to GDS,
       ``signoff run --release`` on each, and every project check and bad case
     - SIGNOFF PASS for ctp_tile (29 passed) and ctp_top (30 passed), with
       ``release`` true in both reports; every project check and bad case
       ended as it must
     - 32.1 minutes
   * - ``make handoff``
     - 22 views, the two scan chain orders and MANIFEST.txt, which names
       commit 30eeea6 and both release runs with their layouts' SHA-256
     - 2.8 s

Nothing stands in signoff/pending, and the project has no tb/pending. The
lock check was not applicable in the clone, which has no locked limits
beside it to compare with; the same release run of ctp_tile in the working
checkout (build/probe/tile_release) passed it and all 30 checks. Both release
reports note that the kit's extra DRC rules are left out of a release run
over 10,000 cells; the 862 rules of the main deck ran and found nothing.

Every figure of the README's table was compared with the clean clone's runs
and is the same: setup +0.220 and +0.321 ns, hold +0.103 and +0.083 ns,
22.7 and 121.8 mW, IR drop 0.048% and 0.509% (VDD 0.51%, VSS 0.47% at the
top), clock latency 1.209 and 2.031 ns, skew 0.146 and 0.349 ns, port skew
0.089 and 0.170 ns, 25,736 and 37,389 logic cells, 250 fits per 1,000
cycles, summary latency 5 cycles on the RTL and on the final netlists, the
flat timing lines of flat-2, and 4 and 16 scan chains returning their
patterns.

CI (``.ci/run`` on a clean clone with an empty HOME) passed every step on
commit 44679b9, which differs from the release commit only in README.rst and
runs/, in 15.2 minutes, and its DEF files are those of the release. It had
passed before on commit b8ddad0 too (14.6 minutes), with the same layouts.

The report excerpts signoff_ctp_tile.txt and signoff_ctp_top.txt are those
of the two release runs.

.. code-block:: text

   SIGNOFF PASS ctp_tile: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ctp_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
