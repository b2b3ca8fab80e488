Release 1.1
===========

Release 1.1 is commit c7fb570: release 1.0's tile and the cell mask ECO on
release 1.0's top (`Cell mask ECO <eco_cell_mask.rst>`__). Its layouts are
those of eco-1, eco-top-1 and eco-mask-5, with DEF checksums f9ed09bd
(ctp_tile), c47e82b5 (release 1.0's ctp_top, the ECO's start) and 7368d0cf
(the ECO's ctp_top), the same in the working build, in CI and in the clean
clone below.

Clean clone
-----------

A fresh clone of commit c7fb570 with an empty build folder and an empty HOME
ran ``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff``
(build folder /var/cache/ulexite-rel11/clone/build):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--release``: release 1.0's two levels
       rebuilt to GDS, ``signoff run --release`` on each (runs
       release-tile-2 and release-top-2) and release 1.0's own checks; then
       the ECO on the rebuilt top, ``signoff run --release`` of
       signoff/ctp_top_cell_mask.toml (run release-mask), the ECO's own
       checks, and the hand-off of release 1.1 with its SDC check and bad
       cases
     - SIGNOFF PASS for ctp_tile (29 passed), ctp_top (30 passed) and ctp_top_cell_mask (31 passed, goals and record included), with ``release`` true in all three reports; every project check and bad case of both releases ended as it must
     - 71.9 minutes
   * - ``make handoff``
     - release 1.1's 24 views of both levels with their two scan chain orders and MANIFEST.txt, which names commit c7fb570, the tile's release run and the ECO's release run with their layouts' SHA-256
     - 4 s

The ECO's release run gave the figures of signoff-mask-3: setup +0.095 ns
at slow, hold +0.077 ns at fast, 2,137 cells added and none moved, and its
record check passed against runs/signoff.csv. Nothing stands in
signoff/pending. The lock check was not applicable in the clone, which has no
locked files beside it to compare with; the working checkout's runs
(signoff-mask-3) passed it. The release runs leave out the kit's extra DRC
rules over 10,000 cells, as their reports note; signoff-mask-3 ran them and
found nothing. The 1.0 part of the run took longer than release 1.0's own
32.1 minutes because CI ran on the same machine for 24 of its minutes.

A first clean clone, of commit 228cb85, stopped at the ECO's release run:
its equiv, size and gatesim checks found no synthesis of the patched RTL,
because ``make signoff`` built the ECO's layout but not that synthesis,
which the working build had from earlier runs. Commit c7fb570 adds it to the
ECO's sign-off target, and the clone above ran from scratch again.

CI
--

.ci/run on a clean clone with an empty HOME passed every step at commit
228cb85 in 20.7 minutes and at commit c7fb570 in 24.4 minutes, with the
three DEF files above. Commit c7fb570 changes only a prerequisite of ``make
signoff``, which CI does not run.
