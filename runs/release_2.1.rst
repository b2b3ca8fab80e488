Release 2.1
===========

Release 2.1 is commit 6ba9391: release 2.0's tile and release 2.0's top with
the veto ECO (`Veto ECO <eco_veto.rst>`__). Its layouts have the DEF SHA-256
9816d404... (ctp_tile, as release 2.0), 8400318d... (release 2.0's top, the
ECO's start, as released) and a1b42ab7... (the ECO's top), the same in the
working build and in the clean clone below.

Clean clone
-----------

A fresh clone of commit 6ba9391, checked out beside the project's checkout so
that the locked files apply, with an empty build folder and an empty HOME,
ran ``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` (build
folder /var/cache/ulexite-rel21/build, runs release-r21-tile and
release-r21-top):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff SIGNOFF_FLAGS=--release``: the tile and release 2.0's
       top rebuilt to GDS, release 2.0's top checked against its released
       DEF, the veto ECO on it, ``signoff run --release`` on each level, every
       project check and bad case, and the hand-off checks
     - SIGNOFF PASS for ctp_tile (30 passed) and ctp_top (32 passed), with
       ``release`` true in both reports and the lock, goals, [frozen] and
       record checks passed; every project check and bad case ended as it
       must
     - 45.1 minutes
   * - ``make handoff``
     - 24 views of both levels, the two scan chain orders (the top's with
       the four new flops) and MANIFEST.txt, which names commit 6ba9391 and
       both release runs with their layouts' SHA-256
     - 2 s

The release runs gave the figures of signoff-r21-tile and signoff-r21-top to
the last digit: 13.04 and 69.52 mW on the workload, setup +0.340 and +0.235
ns at slow, hold +0.091 and +0.082 ns at fast, no cell added, removed,
resized or moved at the top and 81 nets rerouted. Nothing stands in
signoff/pending. The project's checks in the clone gave the working build's
results: flat timing +0.235 ns setup at slow and +0.049 ns hold at fast,
5 cycles of summary latency on the final netlists, all 20 chains shifting,
the four-state run, both equivalence proofs, the unit testbenches with their
five mutants, the three mutant proofs and their broken cases, the floorplan,
scan and spare checks on the tile, release 2.0's top and the ECO's top, no
TopMetal2 shape, the hand-off SDC files against the sign-off at every corner
and mode, and release 2.0's testbench on the RTL and the final netlists,
failing only on CONTROL bit 1 in its config run.

CI
--

.ci/run on a clean clone of commit 6ba9391 with an empty HOME passed every
step in 19.1 minutes (/var/cache/ulexite-ci21): the function checks of both
levels, the flow with the veto ECO, the layout, timing and frozen checks, the
early checks, the floorplan checks, equivalence, the unit testbenches and the
mutant proofs.
