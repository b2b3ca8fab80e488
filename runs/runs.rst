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

The layout pictures ctp_tile_placed.png and ctp_top_placed.png are written by
scripts/small_picture.tcl from the placed DEFs of run ci-3ef90a7.
