Runs
====

Each row is a run that decided something. Timing is at slow_1p08V_125C with
5% OCV, 0.2 ns setup uncertainty and scan flops in, with ideal clocks before
the clock tree. Area is the standard-cell area without the SRAMs. The record
named in the last column gives the cause, the fix and the report lines.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - syn-tile-1
     - ctp_tile
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 437,426
     - `Trial synthesis <trial_synthesis.rst>`__
   * - syn-top-1
     - ctp_top
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 778,241
     - `Trial synthesis <trial_synthesis.rst>`__
   * - place-tile-1
     - ctp_tile
     - placement
     - +0.043
     - 0
     - not run
     - not run
     - not run
     - 533,111
     - `Tile placement <tile_placement.rst>`__
   * - place-tile-2
     - ctp_tile
     - placement
     - -0.066
     - -0.066
     - not run
     - not run
     - not run
     - 533,111
     - `Tile placement <tile_placement.rst>`__
   * - place-top-1
     - ctp_top
     - global route
     - -1.862
     - -1.862
     - not run
     - 1,499
     - not run
     - 803,382
     - `Top placement <top_placement.rst>`__
   * - place-top-3
     - ctp_top
     - global route
     - +0.325
     - 0
     - not run
     - 1,091
     - not run
     - 803,382
     - `Top placement <top_placement.rst>`__
   * - ci-3ef90a7
     - ctp_tile
     - placement
     - -0.066
     - -0.066
     - not run
     - not run
     - not run
     - 533,111
     - `Tile placement <tile_placement.rst>`__
   * - ci-3ef90a7
     - ctp_top
     - global route
     - +0.161 (+0.241 at global route)
     - 0
     - -0.251 before the tree
     - 2,359
     - not run
     - 809,729
     - `Top placement <top_placement.rst>`__
   * - route-5
     - ctp_tile
     - GDS
     - +0.330
     - 0
     - +0.068 (fast)
     - 0
     - 0
     - 548,493
     - `Tile clock tree, routing and sign-off <tile_route.rst>`__
   * - signoff-4
     - ctp_tile
     - whole sign-off of route-5, SIGNOFF PASS
     - +0.220
     - 0
     - +0.034 (fast)
     - 0
     - 0
     - 548,493
     - `Tile clock tree, routing and sign-off <tile_route.rst>`__
   * - route-top-1
     - ctp_top
     - GDS
     - +0.430
     - 0
     - +0.069 (fast)
     - 0
     - 0
     - 1,050,020
     - `Top clock tree, routing and sign-off <top_route.rst>`__
   * - signoff-top-1
     - ctp_top
     - whole sign-off of route-top-1, FAIL on the tile's verdict only
     - +0.319
     - 0
     - +0.057 (fast)
     - 0
     - 0
     - 1,050,020
     - `Top clock tree, routing and sign-off <top_route.rst>`__
   * - signoff-5
     - ctp_tile
     - whole sign-off of route-5 with the final testbench, SIGNOFF PASS
     - +0.220
     - 0
     - +0.034 (fast)
     - 0
     - 0
     - 548,493
     - `Tile clock tree, routing and sign-off <tile_route.rst>`__
   * - signoff-top-2
     - ctp_top
     - whole sign-off of route-top-1 on signoff-5, SIGNOFF PASS
     - +0.319
     - 0
     - +0.057 (fast)
     - 0
     - 0
     - 1,050,020
     - `Top clock tree, routing and sign-off <top_route.rst>`__
   * - flat-1
     - both
     - flat timing of route-top-1 with four copies of route-5
     - +0.220
     - 0
     - +0.057 (fast)
     - n/a
     - n/a
     - n/a
     - this page

The layout pictures ctp_tile_placed.png and ctp_top_placed.png are written by
scripts/small_picture.tcl from the placed DEFs of run ci-3ef90a7.

Route-5 and route-top-1 are the builds of commit 99bd161 at 8 threads, and
signoff-4 and signoff-top-1 the sign-off command's whole runs on them
(``make signoff-tile``, ``make signoff-top``). Signoff-5 and signoff-top-2
repeated them at commit 06f0882, with the reset test extended, and are the
runs on record. The clean build of commit 9648715 in CI gave layouts whose
DEF files are identical to those of route-5 and route-top-1. The report
excerpts of signoff-5 and signoff-top-2 are signoff_ctp_tile.txt and
signoff_ctp_top.txt, written by scripts/signoff_excerpt.py, and
ctp_top_routed.png is the picture of ``make top-layout-picture``.

Flat-1 is ``make top-flat-timing`` on the netlists and parasitics of
signoff-4 and signoff-top-1, in both modes at both corners. It gave the same
figures when repeated on those of signoff-5 and signoff-top-2, and that
repeat added the two lines on scan_en, which the flow's setup repair leaves
out (see the tile's record). Its worst paths
across the tiles' edges had +1.102 ns of setup at slow and +0.161 ns of hold
at fast:

.. code-block:: text

   flat: func slow setup WNS 0.220 ns, TNS 0.000 ns, hold WNS 0.202 ns
   flat: func slow across the tiles' edges setup 1.102 ns, hold 0.552 ns
   flat: func fast setup WNS 2.517 ns, TNS 0.000 ns, hold WNS 0.057 ns
   flat: func fast across the tiles' edges setup 2.798 ns, hold 0.161 ns
   flat: shift slow setup WNS 20.723 ns, TNS 0.000 ns, hold WNS 0.202 ns
   flat: shift fast setup WNS 22.551 ns, TNS 0.000 ns, hold WNS 0.057 ns
   flat: shift slow from scan_en to the scan mux selects (30061 SCE pins) setup 15.338 ns, hold 0.445 ns
   flat: shift fast from scan_en to the scan mux selects (30061 SCE pins) setup 20.483 ns, hold 0.162 ns

Scan-1 is ``make tile-scan-sim`` and ``make top-scan-sim`` with their broken
cases on the final netlists of route-5 and route-top-1, and latency-1 is
``make summary-latency`` on the same netlists. Both are described in
`Verification <verification.rst>`__.

Project checks
--------------

The sign-off command leaves these targets to the project. Each row was run on
the layouts of route-5 and route-top-1, and each check was also seen to fail
on the bad case named.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
     - Bad case
   * - Tile utilization, keep-outs, pin sides and order, macro orientation,
       channels, routing layers, scan chains
     - ``make check-floorplan``
     - every item passes, tile rows at 71.4% (67.5 to 72.0%), 305 top pins
       in the hub's order, channels 18.9 to 19.4 um
     - tests/cases/floorplan
   * - No TopMetal2 or TopVia2 shape
     - ``make check-topmetal2``
     - 0 shapes in either GDS
     - ``make check-topmetal2-cases``
   * - Static IR drop against 1.5% per level and 3% per rail
     - sign-off ir group of each level
     - tile 0.048%, top 0.518%, 0.57% in all
     - none, measured by the sign-off command
   * - Scan shift through every chain at 25 MHz
     - ``make tile-scan-sim``, ``make top-scan-sim``
     - 4 and 16 chains return their patterns
     - ``make tile-scan-sim-broken``, ``make top-scan-sim-broken``
   * - No unknown control output after reset (finding R7)
     - ``make four-state``
     - pass, run held clear and then set
     - ``make four-state-broken``: sum_valid's register fed from its own
       output stays unknown, and the run fails from cycle 7
   * - Summary latency on the final netlists
     - ``make summary-latency``
     - 5 cycles (limit 6)
     - none
   * - Flat timing, both modes, slow and fast, and scan_en at the shift rate
     - ``make top-flat-timing``
     - flat-1, every check met
     - ``make top-flat-timing-late-scan-en``
   * - Equivalence of the final netlists with the RTL
     - ``make equiv``
     - both levels equivalent
     - ``make equiv-tile-broken``: one NAND of the tile turned into a NOR
       is found not equivalent

``make signoff`` on a clean clone of commit 5aa2f1c, with an empty HOME,
rebuilt both levels, ran the sign-off command on each and then the project's
checks above in 55.7 minutes. It gave SIGNOFF PASS for ctp_tile (28 passed)
and ctp_top (30 passed), with the lock check not applicable because that
clone had no locked limits to compare with, and every project check and bad
case ended as expected.

Commit 1ac4cec moved the GDS merge and the view filters of both levels into
shared scripts. The GDS files that it rebuilt are identical in content to
those of route-5 and route-top-1 (KLayout's layout diff), and the LEF,
Liberty and SDC views are identical byte for byte, so the sign-off runs above
stand for it.
