Release 2.0
===========

Release 2.0 is commit b0f9f86: a new base-layer spin of both levels with the
cell mask in the RTL, clock gates on every register that holds between loads,
and spare cells (`Workload power <power.rst>`__). Its layouts have the DEF
checksums e8da4558 (ctp_tile) and 141ea3ee (ctp_top), the same in the working
build, in the clean clone below and in CI. Those two short checksums match no
SHA-256, MD5, CRC or cksum figure of the DEF files as they were read again for
release 2.1; the hand-off manifest gives the layouts' SHA-256, 9816d404...
(ctp_tile) and 8400318d... (ctp_top), which release 2.1 checks its start
against.

Clean clone
-----------

A fresh clone of commit b0f9f86 with an empty build folder and an empty HOME
ran ``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff``
(build folder /var/cache/ulexite-rel2/clone/build, runs release-r2-tile and
release-r2-top):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--release``: both levels rebuilt to GDS,
       ``signoff run --release`` on each, every project check and bad case,
       and the hand-off checks
     - SIGNOFF PASS for ctp_tile (29 passed) and ctp_top (30 passed), with
       ``release`` true in both reports, goals and record included; every
       project check and bad case ended as it must
     - 40.4 minutes
   * - ``make handoff``
     - 24 views of both levels, the two scan chain orders and MANIFEST.txt,
       which names commit b0f9f86 and both release runs with their layouts'
       SHA-256
     - 3 s

The release runs gave the figures of signoff-r2-tile and signoff-r2-top to
the last digit: 13.04 and 69.50 mW on the workload, setup +0.340 and +0.600
ns at slow, hold +0.091 and +0.103 ns at fast. Nothing stands in
signoff/pending. The lock check was not applicable in the clone, which has no
locked files beside it. The release runs leave out the kit's extra DRC rules
over 10,000 cells, as their reports note, and signoff-r2-tile and
signoff-r2-top ran them and found nothing. The project's own checks in the
clone gave the working build's results: flat timing +0.340 ns setup at slow
and +0.049 ns hold at fast, 5 cycles of summary latency on the final
netlists, all 20 chains shifting, the four-state run, both equivalence
proofs, the unit testbenches with their five mutants, the three mutant
proofs and their broken cases, the floorplan, scan and spare checks with 34
of 34 bad cases caught, no TopMetal2 shape, and the hand-off SDC files within
3.94 ps of the sign-off at every corner and mode (the check allows 5 ps; the
largest difference is the tile's hold at fast).

CI
--

.ci/run on a clean clone with an empty HOME passed every step at commit
048b50a in 21.1 minutes, with the layouts above, and at commit 4beb8f9 in
16.4 minutes. Commits after 048b50a up to the release change the mutant
proofs' solver, the documents and the records only.
