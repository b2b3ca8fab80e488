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
   * - route-6
     - ctp_tile
     - detailed route, before the ECO stage (the layout of route-5), on the
       sign-off's parasitics
     - +0.220
     - 0
     - +0.034 (fast)
     - 0
     - 0
     - 548,493
     - `Closure <closure.rst>`__
   * - eco-1
     - ctp_tile
     - ECO stage on route-6, GDS and views
     - +0.220
     - 0
     - +0.104 (fast)
     - 0
     - 0
     - 549,979
     - `Closure <closure.rst>`__
   * - signoff-6
     - ctp_tile
     - whole sign-off of eco-1, SIGNOFF PASS
     - +0.220
     - 0
     - +0.103 (fast)
     - 0
     - 0
     - 549,979
     - `Closure <closure.rst>`__
   * - route-top-2
     - ctp_top
     - detailed route on the tile views of eco-1, before the ECO stage, on
       the sign-off's parasitics
     - +0.318
     - 0
     - +0.050 (fast)
     - 0
     - 0
     - 1,046,502
     - `Closure <closure.rst>`__
   * - eco-top-1
     - ctp_top
     - ECO stage on route-top-2, fill, GDS and views
     - +0.319
     - 0
     - +0.083 (fast)
     - 0
     - 0
     - 1,049,238
     - `Closure <closure.rst>`__
   * - signoff-top-3
     - ctp_top
     - whole sign-off of eco-top-1 on signoff-6, SIGNOFF PASS
     - +0.321
     - 0
     - +0.083 (fast)
     - 0
     - 0
     - 1,049,238
     - `Closure <closure.rst>`__
   * - tree-skew10
     - ctp_top
     - detailed route with the tree's skew bound at 0.10 ns
     - +0.382
     - 0
     - +0.046 (fast)
     - 0
     - 0
     - 1,049,788
     - `Closure <closure.rst>`__
   * - tree-diameter60
     - ctp_top
     - detailed route with sink clusters at most 60 um across
     - +0.404
     - 0
     - +0.054 (fast)
     - 0
     - 0
     - 1,052,483
     - `Closure <closure.rst>`__
   * - tree-lift
     - ctp_top
     - detailed route with late clock gates fed one level higher
     - +0.165
     - 0
     - +0.002 (fast)
     - 0
     - 0
     - 1,074,649
     - `Closure <closure.rst>`__
   * - release-tile
     - ctp_tile
     - ``signoff run --release`` of a clean clone's rebuild of commit
       30eeea6, SIGNOFF PASS
     - +0.220
     - 0
     - +0.103 (fast)
     - 0
     - 0
     - 549,979
     - `Release 1.0 <release.rst>`__
   * - release-top
     - ctp_top
     - ``signoff run --release`` of the same clone, SIGNOFF PASS
     - +0.321
     - 0
     - +0.083 (fast)
     - 0
     - 0
     - 1,049,238
     - `Release 1.0 <release.rst>`__
   * - flat-2
     - both
     - flat timing of eco-top-1 with four copies of eco-1
     - +0.220
     - 0
     - +0.070 (fast)
     - n/a
     - n/a
     - n/a
     - this page
   * - eco-mask-1
     - ctp_top
     - cell mask ECO on eco-top-1: insertion, first repair stopped
     - -0.683 (estimate of the repair)
     - not kept
     - not kept
     - 0
     - 0
     - not kept
     - `Cell mask ECO <eco_cell_mask.rst>`__
   * - eco-mask-2
     - ctp_top
     - ECO with placement by free room and new gates on a shallow leaf
     - -0.484
     - -25.573
     - +0.079 (fast)
     - 0
     - 0
     - not kept
     - `Cell mask ECO <eco_cell_mask.rst>`__
   * - eco-mask-3
     - ctp_top
     - ECO with the mask at the hit's roots and buffered taps
     - -0.137
     - -2.188
     - +0.080 (fast)
     - 0
     - 0
     - not kept
     - `Cell mask ECO <eco_cell_mask.rst>`__
   * - eco-mask-4
     - ctp_top
     - ECO with two repair rounds
     - +0.050
     - 0
     - +0.080 (fast)
     - 0
     - 0
     - 1,084,817
     - `Cell mask ECO <eco_cell_mask.rst>`__
   * - signoff-mask-1
     - ctp_top
     - whole sign-off of eco-mask-4 before its names were escaped, stopped
     - +0.050
     - 0
     - +0.079 (fast)
     - 0
     - not run
     - 1,084,817
     - `Cell mask ECO <eco_cell_mask.rst>`__
   * - signoff-mask-2
     - ctp_top
     - whole sign-off of eco-mask-4, SIGNOFF PASS
     - +0.051
     - 0
     - +0.079 (fast)
     - 0
     - 0
     - 1,084,817
     - `Cell mask ECO <eco_cell_mask.rst>`__
   * - eco-mask-5
     - ctp_top
     - ECO with 16 new flops on each chain, release 1.1's layout
     - +0.096
     - 0
     - +0.077 (fast)
     - 0
     - 0
     - 1,085,178
     - `Cell mask ECO <eco_cell_mask.rst>`__
   * - signoff-mask-3
     - ctp_top
     - whole sign-off of eco-mask-5, SIGNOFF PASS
     - 0.095
     - 0
     - 0.077 (fast)
     - 0
     - 0
     - 1,085,178
     - `Cell mask ECO <eco_cell_mask.rst>`__
   * - release-tile-2
     - ctp_tile
     - ``signoff run --release`` of a clean clone's rebuild of commit
       c7fb570, SIGNOFF PASS
     - +0.220
     - 0
     - +0.103 (fast)
     - 0
     - 0
     - 549,979
     - `Release 1.1 <release_1.1.rst>`__
   * - release-top-2
     - ctp_top
     - ``signoff run --release`` of release 1.0's top in the same clone,
       SIGNOFF PASS
     - +0.321
     - 0
     - +0.083 (fast)
     - 0
     - 0
     - 1,049,238
     - `Release 1.1 <release_1.1.rst>`__
   * - release-mask
     - ctp_top
     - ``signoff run --release`` of the ECO's top in the same clone, SIGNOFF
       PASS
     - +0.095
     - 0
     - +0.077 (fast)
     - 0
     - 0
     - 1,085,178
     - `Release 1.1 <release_1.1.rst>`__
   * - flat-mask-1
     - both
     - flat timing of eco-mask-5 with four copies of eco-1
     - +0.095
     - 0
     - +0.059 (fast)
     - n/a
     - n/a
     - n/a
     - `Cell mask ECO <eco_cell_mask.rst>`__
   * - tile-power-5
     - ctp_tile
     - GDS of the tile's gated RTL at commit 1f33f34, power check only
     - +0.315
     - 0
     - +0.099 (fast)
     - not read
     - 0
     - not read
     - `Workload power <power.rst>`__
   * - top-power-9
     - ctp_top
     - GDS of the top's gated RTL at commit 528f7e3, power check only
     - +0.156
     - 0
     - +0.098 (fast)
     - not read
     - 0
     - not read
     - `Workload power <power.rst>`__
   * - exp_base
     - ctp_tile
     - GDS of release 1.1's tile at the kit's slew aim, 956 tree cells, 5.27 mW of tree power
     - +0.220
     - 0
     - +0.103 (fast)
     - not read
     - not read
     - not read
     - `Workload power <power.rst>`__
   * - exp_slew15
     - ctp_tile
     - the same with a slew aim of 0.15 ns, 798 tree cells, 4.30 mW, latency 1.30 ns; taken into the flow
     - +0.407
     - 0
     - +0.075 (fast)
     - not read
     - not read
     - not read
     - `Workload power <power.rst>`__
   * - exp_slew
     - ctp_tile
     - the same with a slew aim of 0.20 ns, 863 tree cells, 4.10 mW, latency 1.64 ns; not kept
     - +0.191
     - 0
     - +0.076 (fast)
     - not read
     - not read
     - not read
     - `Workload power <power.rst>`__
   * - exp_buf
     - ctp_tile
     - the same without the 16x buffer, 1,131 tree cells, no saving; not kept
     - +0.259
     - 0
     - +0.053 (fast)
     - not read
     - not read
     - not read
     - `Workload power <power.rst>`__
   * - tile_r2a
     - ctp_tile
     - GDS of the gated tile with the 0.15 ns slew aim, 13.17 mW
     - +0.258
     - 0
     - +0.094 (fast)
     - not read
     - not read
     - not read
     - `Workload power <power.rst>`__
   * - tile_r2b
     - ctp_tile
     - the same with the spare cells, 12.93 mW
     - +0.287
     - 0
     - +0.104 (fast)
     - not read
     - not read
     - not read
     - `Workload power <power.rst>`__
   * - top_exp_base
     - ctp_top
     - GDS of the gated top at the kit's slew aim, 19.41 mW own, skew 0.39 ns
     - +0.572
     - 0
     - +0.099 (fast)
     - not read
     - not read
     - not read
     - `Workload power <power.rst>`__
   * - top_exp_slew15
     - ctp_top
     - the same with a slew aim of 0.15 ns, 18.09 mW own, skew 0.52 ns, port skew 0.31 ns, electrical FAIL on one load (321 fF against 300); not kept
     - +0.646
     - 0
     - +0.100 (fast)
     - not read
     - not read
     - not read
     - `Workload power <power.rst>`__
   * - top_r2a
     - ctp_top
     - GDS of both gated levels, electrical FAIL on 2 slew pins (2.93 ns
       against 2.51 ns) of a net that setup repair took across an SRAM pair
     - +0.572
     - 0
     - +0.101 (fast)
     - 0
     - 0
     - 1,080,200
     - `Workload power <power.rst>`__
   * - top_r2b
     - ctp_top
     - the same with slew and load repaired after the tree's setup repair,
       electrical passes
     - +0.572
     - 0
     - +0.099 (fast)
     - 0
     - 0
     - not read
     - `Workload power <power.rst>`__
   * - signoff-r2c-tile
     - ctp_tile
     - whole sign-off, FAIL on the die-area goal only (1,098,568 against
       1,097,600 um2), since the tile was sized from the new netlist
     - +0.287
     - 0
     - +0.104 (fast)
     - 0
     - 0
     - 548,720
     - `Workload power <power.rst>`__
   * - route-r2-tile
     - ctp_tile
     - GDS at release 1.0's outline, ECO stage
     - +0.340
     - 0
     - +0.091 (fast)
     - 0
     - 0
     - 549,760
     - `Workload power <power.rst>`__
   * - signoff-r2-tile
     - ctp_tile
     - whole sign-off of route-r2-tile, SIGNOFF PASS, goals met
     - +0.340
     - 0
     - +0.091 (fast)
     - 0
     - 0
     - 549,760
     - `Workload power <power.rst>`__
   * - route-r2-top
     - ctp_top
     - GDS on route-r2-tile's views, ECO stage
     - +0.600
     - 0
     - +0.103 (fast)
     - 0
     - 0
     - 1,087,420
     - `Workload power <power.rst>`__
   * - signoff-r2-top
     - ctp_top
     - whole sign-off of route-r2-top on signoff-r2-tile, SIGNOFF PASS,
       goals met
     - +0.600
     - 0
     - +0.103 (fast)
     - 0
     - 0
     - 1,087,420
     - `Workload power <power.rst>`__
   * - flat-r2
     - both
     - flat timing of signoff-r2-top with its four tiles, both modes, slow
       and fast, every check met
     - +0.340
     - 0
     - +0.049 (fast)
     - n/a
     - n/a
     - n/a
     - `Workload power <power.rst>`__
   * - release-r2-tile
     - ctp_tile
     - ``signoff run --release`` on a clean clone of release 2.0's commit
       b0f9f86, SIGNOFF PASS
     - +0.340
     - 0
     - +0.091 (fast)
     - 0
     - 0
     - 549,760
     - `Release 2.0 <release_2.0.rst>`__
   * - release-r2-top
     - ctp_top
     - ``signoff run --release`` on the same clone, SIGNOFF PASS
     - +0.600
     - 0
     - +0.103 (fast)
     - 0
     - 0
     - 1,087,420
     - `Release 2.0 <release_2.0.rst>`__
   * - eco-veto-1
     - ctp_top
     - veto ECO on route-r2-top, 6 flops and 14 gates, 91 nets routed;
       frozen, electrical and equivalence failed (signoff_dev top_a)
     - +0.234
     - 0
     - +0.103 (fast)
     - n/a
     - 0
     - 1,087,420
     - `Veto ECO <eco_veto.rst>`__
   * - eco-veto-2
     - ctp_top
     - count above 2 with bits 1 and 0, condition from stage 1, fanout
       kept; every logic, timing, layout and deck check passed (signoff_dev
       top_b)
     - +0.235
     - 0
     - +0.082 (fast)
     - n/a
     - 0
     - 1,087,420
     - `Veto ECO <eco_veto.rst>`__
   * - eco-veto-3
     - ctp_top
     - new flops spread over the shortest chains across clock leaves; 0.001
       ns of hold on a scan path by the ECO's own timing, not kept
     - +0.234
     - 0
     - +0.001 (fast)
     - n/a
     - 0
     - 1,087,420
     - `Veto ECO <eco_veto.rst>`__
   * - eco-veto-4
     - ctp_top
     - new flops ahead of flops on their own leaves; the layout of release
       2.1
     - +0.235
     - 0
     - +0.082 (fast)
     - n/a
     - 0
     - 1,087,420
     - `Veto ECO <eco_veto.rst>`__
   * - signoff-r21-tile
     - ctp_tile
     - whole sign-off of release 2.0's tile as main builds it, SIGNOFF PASS
     - +0.340
     - 0
     - +0.091 (fast)
     - 0
     - 0
     - 549,760
     - `Veto ECO <eco_veto.rst>`__
   * - signoff-r21-top
     - ctp_top
     - whole sign-off of eco-veto-4 on signoff-r21-tile, SIGNOFF PASS,
       [frozen] and goals met
     - +0.235
     - 0
     - +0.082 (fast)
     - 0
     - 0
     - 1,087,420
     - `Veto ECO <eco_veto.rst>`__
   * - flat-r21
     - both
     - flat timing of signoff-r21-top with its four tiles, both modes, slow
       and fast, every check met
     - +0.235
     - 0
     - +0.049 (fast)
     - n/a
     - n/a
     - n/a
     - `Veto ECO <eco_veto.rst>`__
   * - release-r21-tile
     - ctp_tile
     - ``signoff run --release`` on a clean clone of release 2.1's commit
       6ba9391 beside the locked files, SIGNOFF PASS
     - +0.340
     - 0
     - +0.091 (fast)
     - 0
     - 0
     - 549,760
     - `Release 2.1 <release_2.1.rst>`__
   * - release-r21-top
     - ctp_top
     - ``signoff run --release`` on the same clone, SIGNOFF PASS, lock,
       goals, [frozen] and record included
     - +0.235
     - 0
     - +0.082 (fast)
     - 0
     - 0
     - 1,087,420
     - `Release 2.1 <release_2.1.rst>`__
   * - study-r30-tile
     - ctp_tile
     - timing study
     - -0.326
     - -29.069
     - +0.091 (fast)
     - n/a
     - n/a
     - 549,760
     - `Timing study at 6.000 ns <timing_study_3.0.rst>`__
   * - study-r30-top
     - ctp_top
     - timing study
     - -0.432
     - -1.195
     - +0.082 (fast)
     - n/a
     - n/a
     - 1,087,420
     - `Timing study at 6.000 ns <timing_study_3.0.rst>`__
   * - study-r30-flat
     - both
     - timing study
     - -0.432
     - -117.472
     - +0.049 (fast)
     - n/a
     - n/a
     - n/a
     - `Timing study at 6.000 ns <timing_study_3.0.rst>`__
   * - r30-a
     - both
     - final layout, with the period at 6.000 ns and early SRAM clocks
     - tile +0.297, top +0.182
     - 0
     - tile +0.100, top +0.105 (fast)
     - 0
     - 0
     - not read
     - `Closure at 6.000 ns <closure_3.0.rst>`__
   * - r30-b
     - both
     - final layout, with chains balanced to one flop
     - tile +0.297, top +0.158
     - 0
     - tile +0.100, top +0.099 (fast)
     - 0
     - 0
     - not read
     - `Closure at 6.000 ns <closure_3.0.rst>`__
   * - r30-c
     - both
     - final layout, with the tile port shares of the plan
     - tile +0.105, top +0.072
     - 0
     - tile +0.102, top +0.099 (fast)
     - 0
     - 0
     - not read
     - `Closure at 6.000 ns <closure_3.0.rst>`__
   * - r30-d
     - both
     - final layout, with taps timed by their lead and the buffer beside the tap's driver
     - tile +0.380, top +0.099
     - 0
     - tile +0.105, top +0.094 (fast)
     - 0
     - 0
     - not read
     - `Closure at 6.000 ns <closure_3.0.rst>`__
   * - r30-e
     - both
     - final layout, with the top's lead at 0.4 ns (the layouts of release 3.0)
     - tile +0.380, top +0.134
     - 0
     - tile +0.105, top +0.104 (fast)
     - 0
     - 0
     - tile 552,058, top 1,103,886
     - `Closure at 6.000 ns <closure_3.0.rst>`__
   * - signoff-r30-tile
     - ctp_tile
     - whole sign-off of r30-e's tile with ``--record``, SIGNOFF PASS
     - +0.380
     - 0
     - +0.105 (fast)
     - 0
     - 0
     - 552,058
     - `Closure at 6.000 ns <closure_3.0.rst>`__
   * - signoff-r30-top
     - ctp_top
     - whole sign-off of r30-e's top with ``--record`` on signoff-r30-tile, SIGNOFF PASS
     - +0.134
     - 0
     - +0.104 (fast)
     - 0
     - 0
     - 1,103,886
     - `Closure at 6.000 ns <closure_3.0.rst>`__
   * - flat-r30
     - both
     - flat timing of release 3.0's sign-off runs of ctp_top with its four
       tiles at 6.000 ns, both modes, slow and fast, every check met
     - +0.134
     - 0
     - +0.054 (fast)
     - n/a
     - n/a
     - n/a
     - `Closure at 6.000 ns <closure_3.0.rst>`__
   * - release-r30-tile
     - ctp_tile
     - ``signoff run --release`` on a clean clone of release 3.0's commit
       58e8704 beside the locked files, SIGNOFF PASS
     - +0.380
     - 0
     - +0.105 (fast)
     - 0
     - 0
     - 552,058
     - `Release 3.0 <release_3.0.rst>`__
   * - release-r30-top
     - ctp_top
     - ``signoff run --release`` on the same clone, SIGNOFF PASS, lock,
       goals and record included
     - +0.134
     - 0
     - +0.104 (fast)
     - 0
     - 0
     - 1,103,886
     - `Release 3.0 <release_3.0.rst>`__
   * - syn-e2-tile
     - ctp_e2_tile
     - synthesis at two engines per tile, 13,053 cells
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 226,251
     - `Two-engine derivative <derivative_4.0.rst>`__
   * - syn-e2-top
     - ctp_e2_top
     - synthesis on the first tile views, 36,823 cells
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 771,293
     - `Two-engine derivative <derivative_4.0.rst>`__
   * - e2-a
     - ctp_e2_tile
     - final layout at 668.16 x 839.16 um; the top's floorplan refused its
       asymmetric VSS straps
     - +0.457
     - 0
     - +0.096 (fast)
     - 0
     - n/a
     - n/a
     - `Two-engine derivative <derivative_4.0.rst>`__
   * - e2-b
     - both
     - final layouts, tile 727.68 um wide, top 2727.84 x 1697.22 um
     - tile +0.489, top +0.146
     - 0
     - tile +0.083, top +0.108 (fast)
     - top 44 at global route, 0 after detailed routing
     - 0 (tile sign-off, failed on the record alone)
     - tile 285,659
     - `Two-engine derivative <derivative_4.0.rst>`__
   * - e2-c
     - both
     - final layouts, tile 716.16 um wide, pins at 2.88 um, SRAM lead
       window, top 2716.32 x 1697.22 um
     - tile +0.349, top +0.103
     - 0
     - tile +0.078, top +0.102 (fast)
     - top 21 at global route, 0 after detailed routing
     - n/a
     - n/a
     - `Two-engine derivative <derivative_4.0.rst>`__
   * - e2-d
     - ctp_e2_top
     - spares in the wide corridors, tree balanced on trial global routes
     - +0.170
     - 0
     - +0.098 (fast)
     - 26 at global route, 0 after detailed routing
     - n/a
     - n/a
     - `Two-engine derivative <derivative_4.0.rst>`__
   * - signoff-r40-tile
     - ctp_tile
     - whole sign-off of the full tile with ``--record``, SIGNOFF PASS
     - +0.375
     - 0
     - +0.105 (fast)
     - 0
     - 0
     - 552,305
     - `Release 4.0 <release_4.0.rst>`__
   * - signoff-r40-top
     - ctp_top
     - whole sign-off of the full top with ``--record`` on
       signoff-r40-tile, SIGNOFF PASS
     - +0.152
     - 0
     - +0.097 (fast)
     - 0
     - 0
     - 1,098,349
     - `Release 4.0 <release_4.0.rst>`__
   * - flat-r40
     - both
     - flat timing of signoff-r40-top with its four tiles, both modes, slow
       and fast, every check met
     - +0.152
     - 0
     - +0.079 (fast)
     - n/a
     - n/a
     - n/a
     - `Release 4.0 <release_4.0.rst>`__
   * - signoff-r40-e2-tile
     - ctp_e2_tile
     - whole sign-off of e2-e's tile with ``--record``, SIGNOFF PASS
     - +0.348
     - 0
     - +0.078 (fast)
     - 0
     - 0
     - 285,850
     - `Two-engine derivative <derivative_4.0.rst>`__
   * - signoff-r40-e2-top
     - ctp_e2_top
     - whole sign-off of e2-e's top with ``--record`` on signoff-r40-e2-tile,
       SIGNOFF PASS
     - +0.170
     - 0
     - +0.098 (fast)
     - 0
     - 0
     - 1,076,484
     - `Two-engine derivative <derivative_4.0.rst>`__
   * - flat-r40-e2
     - both
     - flat timing of signoff-r40-e2-top with its four tiles, both modes,
       slow and fast, every check met
     - +0.170
     - 0
     - +0.078 (fast)
     - n/a
     - n/a
     - n/a
     - `Two-engine derivative <derivative_4.0.rst>`__
   * - release-r40a
     - ctp_tile, ctp_top
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
       800566c: SIGNOFF PASS at both levels of the full block, then the
       scan order's bad case failed to build its bad netlist and the run
       stopped before the derivative
     - +0.375, +0.152
     - 0
     - +0.105, +0.097 (fast)
     - 0
     - 0
     - 552,305, 1,098,349
     - `Release 4.0 <release_4.0.rst>`__
   * - release-r40-tile
     - ctp_tile
     - ``signoff run --release`` on a clean clone of release 4.0's commit
       f775c14 beside the locked files, SIGNOFF PASS
     - +0.375
     - 0
     - +0.105 (fast)
     - 0
     - 0
     - 552,305
     - `Release 4.0 <release_4.0.rst>`__
   * - release-r40-top
     - ctp_top
     - ``signoff run --release`` on the same clone, SIGNOFF PASS, lock,
       goals and record included
     - +0.152
     - 0
     - +0.097 (fast)
     - 0
     - 0
     - 1,098,349
     - `Release 4.0 <release_4.0.rst>`__
   * - release-r40-e2-tile
     - ctp_e2_tile
     - ``signoff run --release`` on the same clone, SIGNOFF PASS
     - +0.348
     - 0
     - +0.078 (fast)
     - 0
     - 0
     - 285,850
     - `Release 4.0 <release_4.0.rst>`__
   * - release-r40-e2-top
     - ctp_e2_top
     - ``signoff run --release`` on the same clone, SIGNOFF PASS, lock,
       goals and record included
     - +0.170
     - 0
     - +0.098 (fast)
     - 0
     - 0
     - 1,076,484
     - `Release 4.0 <release_4.0.rst>`__
   * - ovf-0 to ovf-17
     - ctp_e2_top (ovf-12 ctp_top)
     - global route of scratch edits on 96c4a82 against the derivative top's
       overflow: more congestion rounds, routability-driven placement,
       blockages over the valley mouths and valleys, wider valleys, the
       stack moved by whole gcells, pin edges on gcell edges, placer seeds,
       no rail via stacks at the valleys' mouths; none taken
     - -1.912 to +0.290 (global routes)
     - n/a
     - n/a
     - 2 to 217 edges over the adjusted capacity (release 4.0: 24); full
       top 0
     - n/a
     - n/a
     - `Two-engine derivative <derivative_4.0.rst>`__
   * - syn-r50-a
     - all four levels
     - synthesis with the BIST and ERR_BIST (commit 78c26df)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - derivative top 782,365, over its spine bound
     - `Memory BIST: synthesis and floorplan <bist_5.0.rst>`__
   * - syn-r50
     - all four levels
     - synthesis of commit 5311c03, refused starts counted in ERR_COEF_BUSY
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 450,439 / 801,412 / 233,339 / 781,188
     - `Memory BIST: synthesis and floorplan <bist_5.0.rst>`__
   * - ovf-r50-a
     - all four levels
     - global route with release 4.0's floorplan and grid scripts, full tile at 272 rows
     - +0.348 (tile, global routes)
     - n/a
     - n/a
     - tile 5, e2 tile 1, top 19, e2 top 8
     - n/a
     - n/a
     - `Memory BIST: synthesis and floorplan <bist_5.0.rst>`__
   * - ovf-r50-b
     - all four levels
     - ECO, stacks and straps planned together (commit 36cffaa)
     - +0.240 / +0.491 / -0.062 / +0.002 (global routes)
     - n/a
     - n/a
     - tile 4, e2 tile 0, top 0, e2 top 4
     - 0
     - n/a
     - `Memory BIST: synthesis and floorplan <bist_5.0.rst>`__
   * - ovf-r50-c
     - ctp_tile, ctp_e2_tile
     - global route, SRAM column's east edge on a gcell edge (4 threads); not taken
     - +0.345 / +0.385 (global routes)
     - n/a
     - n/a
     - tile 8, e2 tile 0
     - n/a
     - n/a
     - `Memory BIST: synthesis and floorplan <bist_5.0.rst>`__
   * - ir-r50-a
     - ctp_top, ctp_e2_top
     - sign-off with ovf-r50-b's top grid; IR check failed (full top VSS 5.57%, VDD 2.47%; derivative VSS 1.52% and 1.50%)
     - +0.095 / +0.062
     - 0
     - +0.098 / +0.100 (fast)
     - 0 / 4 to 5
     - 0
     - n/a
     - `Memory BIST: synthesis and floorplan <bist_5.0.rst>`__
   * - signoff-r50-tile
     - ctp_tile
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +0.067
     - 0
     - +0.092 (fast)
     - 4
     - 0
     - 560,597
     - `Release 5.0 <release_5.0.rst>`__
   * - signoff-r50-top
     - ctp_top
     - whole sign-off with ``--record`` on signoff-r50-tile, SIGNOFF PASS (grid of commit e7f1443)
     - +0.095
     - 0
     - +0.098 (fast)
     - 0
     - 0
     - 1,103,525
     - `Release 5.0 <release_5.0.rst>`__
   * - signoff-r50-e2-tile
     - ctp_e2_tile
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +0.437
     - 0
     - +0.099 (fast)
     - 0
     - 0
     - 295,172
     - `Release 5.0 <release_5.0.rst>`__
   * - signoff-r50-e2-top
     - ctp_e2_top
     - whole sign-off with ``--record`` on signoff-r50-e2-tile, SIGNOFF PASS
     - +0.062
     - 0
     - +0.100 (fast)
     - 12
     - 0
     - 1,075,074
     - `Release 5.0 <release_5.0.rst>`__
   * - rebuild-r50-\*
     - all four
     - release 5.0 rebuilt from an empty build folder at commit 293ee07, the
       same four final DEFs, whole sign-off of each level, SIGNOFF PASS with
       the record runs' figures
     - +0.067, +0.095, +0.437, +0.062
     - 0
     - +0.092, +0.098, +0.099, +0.100 (fast)
     - 4, 0, 0, 12
     - 0
     - as signoff-r50-\*
     - `Release 5.0 <release_5.0.rst>`__
   * - flat-r50
     - both
     - flat timing of rebuild-r50-top with its four tiles, both modes, slow
       and fast, every check met; scan_en +14.800 ns setup at slow, +0.089
       ns hold at fast
     - +0.067
     - 0
     - +0.022 (fast)
     - n/a
     - n/a
     - n/a
     - `Release 5.0 <release_5.0.rst>`__
   * - flat-r50-e2
     - both
     - flat timing of rebuild-r50-e2-top with its four tiles, both modes,
       slow and fast, every check met; scan_en +16.027 ns setup at slow,
       +0.100 ns hold at fast
     - +0.062
     - 0
     - +0.065 (fast)
     - n/a
     - n/a
     - n/a
     - `Release 5.0 <release_5.0.rst>`__
   * - scan-r50, scan-r50-e2
     - ctp_top, ctp_e2_top
     - scan shift through the 16 chains of rebuild-r50-top's and
       rebuild-r50-e2-top's final netlists with their tiles, every pattern
       returned; chains of 1,893 and 1,894 flops, and of 1,304 and 1,305
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `Release 5.0 <release_5.0.rst>`__


The layout pictures ctp_top_release_4.0.png, ctp_tile_release_4.0.png,
ctp_e2_top_release_4.0.png and ctp_e2_tile_release_4.0.png are copies of
final.png of the four levels that signoff-r40-* judged (the full block's as
rebuilt after the tie-net rename, with the same layout). The excerpts
signoff_ctp_tile.txt, signoff_ctp_top.txt, signoff_ctp_e2_tile.txt and
signoff_ctp_e2_top.txt are written by scripts/signoff_excerpt.py from those
runs.
The layout pictures ctp_top_release_3.0.png and ctp_tile_release_3.0.png are
copies of final.png of both levels of r30-e, as signoff-r30-tile and
signoff-r30-top judged them. The layout pictures ctp_top_release_2.1.png and ctp_top_veto_nets.png
are copies of final.png and eco.png of ``make top-veto`` on eco-veto-4.
The layout pictures ctp_tile_placed.png and ctp_top_placed.png are written by
scripts/small_picture.tcl from the placed DEFs of run ci-3ef90a7.

Route-5 and route-top-1 are the builds of commit 99bd161 at 8 threads, and
signoff-4 and signoff-top-1 the sign-off command's whole runs on them
(``make signoff-tile``, ``make signoff-top``). Signoff-5 and signoff-top-2
repeated them at commit 06f0882, with the reset test extended, and were the
runs on record until the closure runs below. The clean build of commit
9648715 in CI gave layouts whose DEF files are identical to those of route-5
and route-top-1. The report excerpts in this folder are written by
scripts/signoff_excerpt.py, and ctp_top_routed.png is the picture of
``make top-layout-picture``.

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

Route-6 to signoff-top-3 are the closure runs of `Closure <closure.rst>`__:
the tile rebuilt at commit 2701142 with the ECO stage after detailed routing
(route-6 is the same routed layout as route-5), the top rebuilt from
synthesis on the tile views of eco-1, and the whole sign-off runs of both
(build/signoff/ctp_tile and build/signoff/ctp_top). Their WNS and hold
columns are on the parasitics that the sign-off extracts; route-6 and
route-top-2 are the ECO stage's "before" figures. Commit 4a80322 rebuilt
both levels with the place-and-route tool's own commands moved into
tools/pnr.tcl, and its DEF files are identical to those judged. The report
excerpts signoff_ctp_tile.txt and signoff_ctp_top.txt are those of the
release runs release-tile and release-top, whose figures equal those of
signoff-6 and signoff-top-3. The three tree variants are ``make top-tree-variants``
on route-top-2's placement. Global routing of route-6 and route-top-2 left
2 and 1 gcell edges over the adjusted capacity, each with free tracks, and
no overflow of the real capacity.

Flat-2 is ``make top-flat-timing`` on the netlists and parasitics of
signoff-6 and signoff-top-3, in both modes at both corners. Its worst hold
(+0.070 ns at fast) is the top's input smp_data[111] into its pin register,
on the port budget, which flat timing counts from its own mean clock arrival
(0.865 ns at fast against the sign-off's 0.923 ns):

.. code-block:: text

   flat: func slow setup WNS 0.220 ns, TNS 0.000 ns, hold WNS 0.252 ns
   flat: func slow across the tiles' edges setup 1.301 ns, hold 0.513 ns
   flat: shift slow setup WNS 20.813 ns, TNS 0.000 ns, hold WNS 0.252 ns
   flat: shift slow from scan_en to the scan mux selects (30061 SCE pins) setup 15.471 ns, hold 0.387 ns
   flat: func fast setup WNS 2.549 ns, TNS 0.000 ns, hold WNS 0.070 ns
   flat: func fast across the tiles' edges setup 2.862 ns, hold 0.195 ns
   flat: shift fast setup WNS 22.583 ns, TNS 0.000 ns, hold WNS 0.070 ns
   flat: shift fast from scan_en to the scan mux selects (30061 SCE pins) setup 20.514 ns, hold 0.133 ns

Scan-2 and latency-2 are ``make tile-scan-sim``, ``make top-scan-sim`` and
``make summary-latency`` on the final netlists of eco-1 and eco-top-1: 4 and
16 chains return their patterns, and the summary latency is 5 cycles.

Scan-1 is ``make tile-scan-sim`` and ``make top-scan-sim`` with their broken
cases on the final netlists of route-5 and route-top-1, and latency-1 is
``make summary-latency`` on the same netlists. Both are described in
`Verification <verification.rst>`__.

Project checks
--------------

The sign-off command leaves these targets to the project. Each row was run on
the layouts of eco-1 and eco-top-1 (``make signoff-own``, 8.9 minutes), and
each check was also seen to fail on the bad case named.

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
     - tile 0.048%, top 0.509%, 0.56% in all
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
     - flat-2, every check met
     - ``make top-flat-timing-late-scan-en``
   * - Equivalence of the final netlists with the RTL
     - ``make equiv``
     - both levels equivalent
     - ``make equiv-tile-broken``: one NAND of the tile turned into a NOR
       is found not equivalent
   * - Unit testbenches, and three survivors of the top-level bench
     - ``make unit-tests``
     - all four pass, in Verilator and in the simulator
     - ``make unit-tests-mutants``: each of the three fails on its mutant
   * - Equivalence of the surviving address mutant
     - ``make mutant-proofs``
     - proved by k-induction at depth 12
     - ``make mutant-proofs-broken``: a counterexample at step 10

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
