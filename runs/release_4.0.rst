Release 4.0
===========

Release 4.0 is commit f775c14. It adds the two-engine derivative ctp_e2
(ctp_e2_tile and ctp_e2_top) as a second product and signs off the full
block again from the same commit (`Two-engine derivative
<derivative_4.0.rst>`__, `Clock skew of the top <clock_skew_4.0.rst>`__).

Layouts
-------

The full block keeps release 3.0's outlines, floorplans and placement
scripts, but its layouts change: the ECO stage now holds every SRAM's clock
lead to a window on the routed tree, and the top's tree is balanced on trial
global routes. Its figures stand beside release 3.0's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (signoff-r30-*)
     - Release 4.0 (signoff-r40-*)
   * - Tile setup at slow / hold at fast
     - +0.380 / +0.105 ns
     - +0.375 / +0.105 ns
   * - Top setup at slow / hold at fast
     - +0.134 / +0.104 ns
     - +0.152 / +0.097 ns
   * - Flat setup at slow / hold at fast
     - +0.134 / +0.054 ns
     - +0.152 / +0.079 ns
   * - SRAM clock leads, tile / top, final layout
     - 0.82 to 0.87 / 0.55 to 0.82 ns
     - 0.661 to 0.688 / 0.504 to 0.682 ns
   * - Top clock skew at slow, registers / port registers
     - 0.440 / 0.246 ns
     - 0.350 / 0.183 ns
   * - Power, tile / top
     - 14.90 / 78.89 mW
     - 14.97 / 78.69 mW
   * - IR drop, tile / top
     - 0.049% / 0.534%
     - 0.042% / 0.486%
   * - Longest scan chain
     - 1,866
     - 1,866

The full tile's final DEF has the SHA-256 9a4707f3... and the full top's
d2036f17..., the derivative's ctp_e2_tile 64176911... and ctp_e2_top
94b8303e... The four release runs judged these DEFs, the same as in the working builds. The full block's record runs were made on a tile whose
DEF began decc39f1...: the same components in the same places, with nets
named before scan stitching renamed the tie nets that keep other loads.

Clean clone
-----------

A fresh clone of commit f775c14, checked out beside the project's checkout so
that the locked files apply, with an empty build folder and an empty HOME,
ran ``make signoff SIGNOFF_FLAGS=--release``, which rebuilds both products
and ends with ``make handoff`` (runs release-r40-tile, release-r40-top,
release-r40-e2-tile and release-r40-e2-top):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - full block: both levels rebuilt to GDS, ``signoff run --release`` on
       each, its own checks, their bad cases, the unit testbenches, the
       mutant proofs and the hand-off SDC check
     - SIGNOFF PASS for ctp_tile (30 passed) and ctp_top (31 passed), lock,
       goals and record included; every own check and bad case ended as it
       must
   * - derivative: the same for ctp_e2_tile and ctp_e2_top
     - SIGNOFF PASS for ctp_e2_tile (30 passed) and ctp_e2_top (31
       passed), lock, goals and record included; its own checks passed
   * - hand-off of all four levels, the manifest's bad case and the hand-off
       SDC check's bad cases
     - 48 files in four folders named after the levels (GDS, LEF, netlist,
       Liberty and SPEF at three corners, SDC of both modes and the chain
       order each) and MANIFEST.txt, which names commit f775c14 and the four
       release runs with their layouts' SHA-256; the manifest refused the
       tile's routed layout, and the hand-off SDC check refused both of its
       bad SDC files, as they must
   * - whole run
     - 89.2 minutes, with a CI run beside it for the first 36 minutes

The release runs gave the record runs' figures to the last digit at all four
levels. The project's checks in the clone gave: flat timing +0.152 / +0.079
ns (full) and +0.170 / +0.078 ns (derivative) at slow / fast; summary
latency 5 cycles on both products' final netlists; every chain shifting
(1,866 cycles in the full top, 1,284 in the derivative's); the four-state
run and both equivalence proofs of each product; the floorplan, scan and
spare checks of all four levels with 36 of 36 bad cases caught; the SRAM
lead checks and their bad cases; no TopMetal2 shape; and the hand-off SDC
files against the sign-off at every corner and mode of all four levels.

An earlier release run on commit 800566c (release-r40a) signed off both
levels of the full block with the same figures and then stopped at the scan
order's bad case: its edit of the full tile's netlist looked for an assign of
scan_out[0], which the renamed tie nets no longer leave, so the bad netlist
equalled the good one. Commit f775c14 cuts the port from its buffer as well,
and the check refuses that netlist.

CI
--

.ci/run on a clean clone of commit f775c14 with an empty HOME passed every
step in 36.4 minutes, beside the release run: the function checks of all
four levels, the flow of both products, the layout and timing checks and
the early checks of all four levels, the floorplan checks and equivalence of
both products, the unit testbenches and the mutant proofs. The same CI on
commit 800566c, whose layouts are the same, passed in 36.0 minutes, and on
commit 4a34059 in 34 minutes.

The CI run of the submission of commit 96c4a82 stopped after 343 s: the
machine's disk was full (no space left on the device) while the full tile's
detailed routing wrote its database, because build folders of earlier
releases filled it. Those folders were removed, and .ci/run on a clean
clone of 96c4a82 with an empty HOME then passed every step in 28.4 minutes.
