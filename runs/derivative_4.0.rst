Two-engine derivative
=====================

Release 4.0 builds the derivative ctp_e2 (ctp_e2_tile and ctp_e2_top) from
the full block's RTL with the defines CTP_E2 and CTP_ENGINES_PER_TILE=2, and
from the same layout scripts with ``make PRODUCT=e2``. The plan is in
*ulexite-ctp specification*, section Release 4.0: two-engine derivative.
Every run below used 8 threads. Slack is at the slow corner and hold at the
fast corner, in ns, on the extraction that the sign-off uses.

Synthesis
---------

Both levels were synthesized first, at 6.000 ns, and counted with
``scripts/count_cells`` (runs syn-e2-tile and syn-e2-top). The top's first
synthesis read a copy of release 3.0's tile views renamed to ctp_e2_tile,
since the tile's ports do not change with the engine count. It gave 36,905
cells and 770,462 um2 without the macros; the top of the tile's own views
gave the figures below.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (buffers, ties)
     - Flops
     - Clock gates
     - Macros
     - Area without macros (um2)
   * - ctp_e2_tile
     - 13,053 (232, 2)
     - 2,516
     - 55
     - 2
     - 226,251
   * - ctp_e2_top
     - 36,823 (844, 2)
     - 10,473
     - 365
     - 8
     - 771,293
   * - ctp_tile, release 3.0
     - 25,789 (405, 2)
     - 4,782
     - 105
     - 4
     - 439,576
   * - ctp_top, release 3.0
     - 38,314 (734, 2)
     - 10,728
     - 365
     - 8
     - 792,591

Synthesis estimated the tile's clock met with 0.04 ns to spare, its latest
path from a coefficient SRAM's A_DOUT to its read flop.

Outline runs
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - e2-a
     - tile height 839.16 um, width sized from the netlist at 68%
     - tile 668.16 x 839.16 um. The tile routed with +0.457 / +0.096, but
       the top's floorplan stopped: the tile's VSS straps were not
       symmetric about its centre line
   * - e2-b
     - tile width 727.68 um, so that the rows east of each SRAM carry a
       strap of each supply; spine widened where the logic would take more
       than 37% of it
     - tile +0.489 / +0.083 final, SIGNOFF FAIL on the record alone (29
       checks passed, 8.28 mW, IR 0.032%). The top came out 2727.84 x
       1697.22 um, setup +0.215 and 44 overflowing edges at global route, 0
       violations after detailed routing, +0.146 / +0.108 final
   * - e2-c
     - review E1 and E5: tile width 716.16 um, south pins at the full
       block's 2.88 um pitch; the ECO's SRAM lead window and unloaded-cell
       step
     - tile +0.349 / +0.078 final, leads 2 of 2 inside 0.6 to 0.8 ns. Top
       2716.32 x 1697.22 um, setup -0.066 after the tree, +0.197 and 21
       overflowing edges at global route (16 beside the SRAM pairs), 0
       violations after detailed routing, +0.103 / +0.102 final, leads 4 of
       4 inside 0.5 to 0.7 ns. The floorplan check failed on the top's
       spares: a cell in the east corridor lay 512 um from a spare nor2
       (limit 300 um)
   * - e2-d
     - two spare groups in each corridor's part past the planned 145 um;
       the top tree balanced on trial global routes
     - top: setup -0.894 placed, +0.098 after the tree (six tree cells
       larger, late register skew 0.337 to 0.195 ns on the trial routes),
       +0.057 and 26 overflowing edges at global route (24 beside the SRAM
       pairs), 0 violations after detailed routing, +0.170 / +0.098 final.
       The floorplan check passed at both levels. The tile's sign-off run
       failed structure, equiv and rtl: scan_out[2] driven twice, and
       rec_data[63] and both engines' record[62] unequal to synthesis
   * - e2-e
     - scan stitching renames a tie net that keeps other loads once its
       scan_out port moves to the chain
     - tile and top timing as e2-d; both levels signed off (signoff-r40-e2-tile,
       signoff-r40-e2-top)

In e2-d the tie that synthesis had put on scan_out[2] also held rec_data[63]
and the record[62] flops of both engines, all constant 0 in the derivative.
Scan stitching moved the port to the chain's last flop and left that net
with its name, scan_out[2]. The layout tool's own netlist names it apart, but
the sign-off's netlist writer joined it to the port of that name, so the
port had two drivers and three points lost their constant. The full tile
had four such nets in its placed layout, which tie repair later removed, so
its final layouts never showed the fault. The rename changed no timing
figure of either product's tiles.

Global routing of the derivative's top left 21 to 26 edges over capacity,
most of them in the corridors beside the SRAM pairs, where the tiles' north
pins enter the spine beside the stack. Detailed routing cleared them with no
violation in every run, so the corridors were not widened again, against
the rule of starting detailed routing only without overflow. Section
*Global route overflow of the derivative's top* below reads where they lie
and records the attempts made after the release.

At 668.16 um the rows east of each SRAM (x 611.28 to 663.36 um) held one VDD
strap (x = 634.08 um) and no VSS strap, so the grid generator added a VSS
strap over the SRAMs' height at x = 624.08 um to feed those rows. The
tile's straps are its supply pins, and the mirrored tiles need them
symmetric, so the top's floorplan refused the tile. Floorplans and grids at
716.16 and 727.68 um put both supplies' straps in those rows; 716.16 um is
the least such width above the logic's need.

The first top of run e2-b had a spine of 2434.08 um, because the floorplan
summed the SRAMs' area into the logic. With the SRAMs left out the rule gave
1228.52 um, and the die came out near 1.6:1.

Sign-off
--------

Both levels of e2-e were signed off with ``--record`` (runs
signoff-r40-e2-tile and signoff-r40-e2-top), and both gave SIGNOFF PASS with
the locked limits and goals: 29 checks passed at the tile and 30 at the top.
The full block was signed off the same way from the same scripts
(signoff-r40-tile and signoff-r40-top). Slack is in ns, power at typ on the
workload; each top counts its tiles at their own runs' figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Full block
     - Derivative
   * - Cells after synthesis, all levels
     - 4 x 25,785 + 38,306 = 141,446
     - 4 x 13,051 + 36,857 = 89,061
   * - Flops, all levels
     - 4 x 4,782 + 10,728 = 29,856
     - 4 x 2,516 + 10,473 = 20,537
   * - SRAMs
     - 20
     - 12
   * - Die, mm2
     - 3267.84 x 2075.22 um, 6.781
     - 2716.32 x 1697.22 um, 4.610 (limit 4.7)
   * - Tile, mm2
     - 1067.52 x 1028.16 um, 1.098
     - 716.16 x 839.16 um, 0.601 (limit 0.66)
   * - Row utilization after placement, tile / top's spine
     - 71.7% / 57.6%
     - 65.0% / 62.0%
   * - Tile setup at slow / fast, TNS
     - +0.375 / +1.020, 0
     - +0.348 / +1.017, 0
   * - Tile hold at slow / fast
     - +0.318 / +0.105
     - +0.275 / +0.078
   * - Top setup at slow / fast, TNS
     - +0.152 / +1.963, 0
     - +0.170 / +1.980, 0
   * - Top hold at slow / fast
     - +0.276 / +0.097
     - +0.270 / +0.098
   * - Clock insertion / skew at slow, tile
     - 1.705 / 0.156
     - 1.236 / 0.126
   * - Clock insertion / skew at slow, top
     - 2.467 / 0.350
     - 2.100 / 0.345
   * - Power, tile / top
     - 14.97 / 78.69 mW
     - 8.22 / 47.17 mW (limits 9.0 / 56.0)
   * - Energy per fit (top's power over its fit rate)
     - 1.89 nJ
     - 2.26 nJ
   * - Static IR drop, tile / top
     - 0.042% / 0.486%
     - 0.032% / 0.347%
   * - Longest scan chain
     - 1,866
     - 1,284
   * - Fits per 1,000 cycles
     - 250.0
     - 125.0

The derivative's tile draws 55% of the full tile's power with half its
engines, because the port and merge registers, the tile's clock root and
the configuration path do not shrink with the engine count. Its top's own
cells draw 14.3 mW against 18.8 mW, because the sample SRAMs are read for
half as many windows per cycle (2.40 against 4.00 mW) and the feeders,
output FIFO, record merge and cell map see half the windows and records per
cycle. Each fit still costs 20% more energy than in the full block. The power by unit of both products is in *Workload
power*, section Release 4.0.

The plan's estimate was 7.5 mW per tile and 48.5 mW in all. The tile came
out 10% above it, because the multipliers of each engine draw 1.17 mW
against 1.00 mW in the full tile, and the top 3% below it.

Global route overflow of the derivative's top
---------------------------------------------

Read after the release on e2-e's top (commit 96c4a82, the layout of release
4.0). Its global route leaves 24 gcell edges over the adjusted capacity, by
26 tracks, before and after the hold repair; the router reports free tracks
on every one of them (no edge over the real capacity). Its congestion
report lists 22 places, all at the mouths of the lower valley, between
sample SRAMs 2 and 3: 11 horizontal in the gcell columns at the stack's west
edge (x 950 to 965 um) and east edge (x 1742 to 1757 um), y 1058 to 1181
um, and 11 vertical in the east corridor at SRAM 3's pin edge (x 1750 to
1836 um, y 1051 to 1066 um). Two things meet there. The valley holds, beside 700 cells of
the feeders of tiles 2 and 3, 354 cells of the hub (record merge, cell map,
output FIFO, cluster network), 575 rebuffers, 128 hold buffers and 929
gates that synthesis left without a module name, and the hub's wires leave
through the mouths; and the spine's TopMetal1 straps
stand 6.7 um (VDD, x 958.08 um) and 8.8 um (VDD, x 1758.08 um) from the
stack's edges, and the via stacks that join each strap to the rails of
every row close more than half of the tracks of their gcell column.

Each attempt below was a scratch edit of the top's floorplan, placement or
global route script on 96c4a82, run with ``make PRODUCT=e2 top-route``
(ovf-12: ``make top-route``) at 8 threads in a worktree of its own and judged at global route; none was
committed. Edges and tracks are over the adjusted capacity, first after
the first global route and then after the hold repair; slack is the route
step's own at slow on the global routes.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Edges / tracks
     - Setup (ns)
   * - ovf-0
     - none (release 4.0's top, rebuilt)
     - 24 / 26, 24 / 26
     - +0.057
   * - ovf-1
     - global route with 50 congestion rounds and no early end
     - 24 / 26, 24 / 26: the router stops once every edge left has free
       tracks
     - +0.057
   * - ovf-2
     - routability-driven global placement
     - the same placement and routes as ovf-0
     - +0.057
   * - ovf-3
     - placement blockages at 50% density over each valley mouth (100 um
       out and 40 um in from the stack's edges)
     - 53 / 68, 58 / 69: none beside the pairs, the rest just below the
       stack
     - -0.178
   * - ovf-4
     - valleys of 40 rows (151.20 um) in place of 36
     - 198 / 246, 217 / 268
     - -0.033
   * - ovf-5 to ovf-11
     - the stack moved from the centre by whole gcells, -21.6 to +28.8 um
     - see below: 2 / 2 to 68 / 70
     - -0.472 to +0.290
   * - ovf-12
     - the full block's top with the stack moved until both edges stand
       two gcells from every strap (-21.6 um; 16.96 um from 4.64 um)
     - 0, 0 (release 4.0: 0, 0)
     - +0.249 (release 4.0: +0.252)
   * - ovf-13
     - ovf-5's stack with each SRAM's pin edge on a gcell edge
     - 28 / 29, 28 / 30
     - +0.187
   * - ovf-14
     - placement blockages at 45% density over both valleys
     - 151 / 196, 170 / 210
     - -1.912
   * - ovf-15
     - release 4.0's settings with the placer's random seeds 2 and 3 (seed
       1 gives ovf-0)
     - after the hold repair 4 / 4 and 23 / 25
     - +0.089, +0.181
   * - ovf-16
     - no rail via stacks (544 vias with their landing pads) at the straps
       within 25 um of a stack edge, in the valleys' rows; seeds 1, 2, 3
     - after the hold repair 15 / 16, 6 / 6, 14 / 15; the horizontal
       edges beside the pairs fell from 12 to 1, 1 to 0, 0 to 0
     - +0.105, -0.102, +0.230
   * - ovf-17
     - as ovf-16 within 60 um of a stack edge and 20 um past each valley
       (1,824 vias); seeds 1, 2, 3
     - after the hold repair 15 / 16, 4 / 4, 10 / 12
     - -0.155, +0.072, +0.261

The stack moves of ovf-5 to ovf-11, with the least distance between a stack
edge and a strap's centre:

.. list-table::
   :header-rows: 1

   * - Move (um)
     - Least distance (um)
     - Edges / tracks after the hold repair
     - Setup (ns)
   * - -21.6 (ovf-5)
     - 14.88
     - 5 / 5
     - -0.122
   * - -14.4 (ovf-6)
     - 7.68
     - 15 / 15
     - +0.044
   * - -7.2 (ovf-7)
     - 0.48
     - 14 / 14
     - +0.146
   * - 0 (ovf-0)
     - 6.72
     - 24 / 26
     - +0.057
   * - +7.2 (ovf-8)
     - 1.60
     - 39 / 47
     - -0.367
   * - +14.4 (ovf-9)
     - 5.60
     - 68 / 70
     - -0.472
   * - +21.6 (ovf-10)
     - 12.80
     - 31 / 31
     - -0.110
   * - +28.8 (ovf-11)
     - 14.48
     - 2 / 2 (two vertical edges in the spine's logic at y 734 um)
     - +0.290

The two places with the straps at least 14.4 um from both edges gave the
fewest edges, but neither gave none, and a gcell's move changed the
overflow by up to 29 edges and the slack by up to 0.42 ns, so the placer's
draw counts as much as the straps. Over three draws of the placer (ovf-0,
ovf-15), release 4.0's settings left 4 to 26 tracks; taking the rail via
stacks off the straps at the valleys' mouths (ovf-16, ovf-17, whose grids
passed the connectivity check) cleared the horizontal edges there, as the
reading above expects, but left the vertical ones in the east corridor and
others elsewhere, 4 to 16 tracks. The full block's top routes clean with a
strap 4.64 um from its stack's west edge, where its spine holds its logic
at 58% against the derivative's 62%. Blockages that keep cells out of the
mouths or valleys move the overflow under the stack and cost the SRAM
paths their slack. No change was taken: both products keep release 4.0's
layouts, and the derivative's top goes on to detailed routing with these
edges over the adjusted capacity, which the router clears with 0
violations.

The full tile's global route (release 4.0) also ends 8 gcell edges over
the adjusted capacity by 8 tracks after its hold repair (9 by 9 before),
each with free tracks, at the east ends of the pin edges of its second and
third coefficient SRAMs (x 576 to 626 um), beside the VSS strap at x 583.76
um; its detailed routing ends with 0
violations. The derivative's tile and the full top end their global routes
with none.
