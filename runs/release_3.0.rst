Release 3.0
===========

Release 3.0 is commit 58e8704: release 2.1's function at 166.7 MHz, on a new
spin of both levels (`Closure at 6.000 ns <closure_3.0.rst>`__). Its layouts
have the DEF SHA-256 6a280de1... (ctp_tile) and e4a48a09... (ctp_top), the
same in the working builds, in the record runs signoff-r30-tile and
signoff-r30-top and in the clean clone below.

Clean clone
-----------

A fresh clone of commit 58e8704, checked out beside the project's checkout so
that the locked files apply, with an empty build folder and an empty HOME,
ran ``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` (runs
release-r30-tile and release-r30-top):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--release``: both levels rebuilt to GDS,
       ``signoff run --release`` on each level, every project check and bad
       case, and the hand-off checks
     - SIGNOFF PASS for ctp_tile (30 passed) and ctp_top (31 passed),
       with ``release`` true in both reports and the lock, goals and record
       checks passed; every project check and bad case ended as it must
     - 41.2 minutes, beside a CI run
   * - ``make handoff``
     - 24 views of both levels, the two scan chain orders (every top chain 1,866
       flops) and MANIFEST.txt, which names commit 58e8704 and both release
       runs with their layouts' SHA-256
     - 3 s

The release runs gave the figures of signoff-r30-tile and signoff-r30-top to
the last digit: 14.90 and 78.89 mW on the workload, setup +0.380 and +0.134
ns at slow, hold +0.105 and +0.104 ns at fast. Nothing stands in
signoff/pending. The project's checks in the clone gave the record runs'
results: flat timing +0.134 ns setup at slow and +0.054 ns hold at fast,
5 cycles of summary latency on the final netlists, all 20 chains shifting,
the four-state run, both equivalence proofs, the unit testbenches with their
five mutants, the three mutant proofs and their broken cases, the floorplan,
scan and spare checks of both levels, no TopMetal2 shape, and the hand-off
SDC files against the sign-off at every corner and mode.

CI
--

.ci/run on a clean clone of commit 58e8704 with an empty HOME passed every
step in 15.9 minutes: the function checks of both levels, the flow, the
layout and timing checks, the early checks, the floorplan checks,
equivalence, the unit testbenches and the mutant proofs. An earlier CI run
on commit e9090e5, whose layouts are the same, passed in 19.0 minutes, and a
later one on commit 3b50646, which adds this record, in 15.8 minutes.
