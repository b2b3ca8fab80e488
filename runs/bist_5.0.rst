====================================
Memory BIST: synthesis and floorplan
====================================

Synthesis with the BIST
=======================

Synthesis of commit 5311c03 (the BIST's RTL with a refused start counted in
ERR_COEF_BUSY) against release 4.0's RTL, each level flat, at slow, by the
project's synthesis script. The top levels were synthesized with their tile
as a black box. The BIST's share comes from a run of the same script that
keeps the module boundaries, with every flop counted at the scan flop's
63.5 um2.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - Logic area (um2)
     - BIST (um2, by module)
   * - ctp_tile, release 4.0
     - 25,789
     - 4,782
     - 105
     - 439,576
     -
   * - ctp_tile, release 5.0
     - 26,638
     - 4,871
     - 110
     - 450,439
     - 7,857 controller, 4 x 428 wrappers
   * - ctp_e2_tile, release 4.0
     - 13,053
     - 2,516
     - 55
     - 226,251
     -
   * - ctp_e2_tile, release 5.0
     - 13,568
     - 2,579
     - 58
     - 233,339
     - 6,094 controller, 2 x 428 wrappers
   * - ctp_top, release 4.0
     - 38,314
     - 10,728
     - 365
     - 792,591
     -
   * - ctp_top, release 5.0
     - 38,813
     - 10,816
     - 370
     - 801,412
     - 7,857 controller, 4 x 528 wrappers
   * - ctp_e2_top, release 4.0
     - 36,865
     - 10,473
     - 365
     - 769,876
     -
   * - ctp_e2_top, release 5.0
     - 37,595
     - 10,561
     - 370
     - 781,188
     - 7,857 controller, 4 x 528 wrappers

Each controller adds 88 flops (62 with two SRAMs) and five clock gates
(three). The flat deltas are about 1,000 to 2,000 um2 above the BIST's own
parts, because synthesis maps the unchanged units slightly differently
(the cluster network, output FIFO and cell map grew, the unpacker shrank).
A first version of the controller with a three-stage pipeline of the
failing read's background, element and address took 8,685 um2. Counting the
steps with one 13-bit count and decoding the tag from the count three steps
back took 7,941 um2 and gave the same first miscompare at each of the 2,560
reads in a cycle-by-cycle comparison. A first version of the registers with
an eighth error counter (ERR_BIST) put the derivative's top at 782,365 um2,
which the floorplan reads as about 782,550 um2, over the 782,201 um2 that
its spine holds at 37% with the east tiles at 2000 um. With refused starts
counted in ERR_COEF_BUSY the floorplan reads 780,762 um2.

Outline
=======

The tile floorplan with an empty width sized the full tile from its netlist
(450,526 um2 with 70,704 um2 of scan growth, 766,515 um2 of rows at 68%):

.. list-table::
   :header-rows: 1

   * - Rows
     - Valley rows
     - Tile width (um)
     - Stack on the gcell grid
   * - 270 (release 4.0)
     - 126
     - 1084.80
     - corridors 148.80 and 143.36 um, or 141.60 and 150.56 um
   * - 271
     - 126
     - 1082.88
     - corridors 150.00 and 143.52 um, or 143.52 and 150.72 um
   * - 272
     - 128
     - 1077.12
     - corridors 149.28 and 150.56 um

At 270 and 271 rows no x of the sample SRAM stack on the global router's
7.2 um gcells keeps both corridors at the 145 um of section Die, so the tile
takes 272 rows (1077.12 x 1035.72 um, 1.116 mm2). The top's floorplan then
gives a die of 3277.44 x 2090.34 um (6.851 mm2, 1.568:1), a spine from
1096.32 to 2180.64 um and the stack at x = 1245.60 um, and the south pins
move 4.80 um east. The derivative keeps release 4.0's outline: its tile
floorplan reads 233,381 + 37,435 um2, which fills 68% of the rows at about
682 um, under the 716.16 um that its straps set, and its top reads 780,762
um2 of spine logic, which needs 1243.31 um of spine at 37%, under the
1245.60 um between its channels.

Global route overflow
=====================

Release 4.0's derivative top ended global routing 24 edges over the
adjusted capacity, and its full tile 8. Three layouts of all four levels
with the BIST were routed globally. Each figure is the count of gcell edges
over the adjusted capacity after the global router's extra rounds, with free
tracks on each, in the router's final report of the tile's global route
stage or the top's route stage.

.. list-table::
   :header-rows: 1

   * - Attempt
     - ctp_tile
     - ctp_e2_tile
     - ctp_top
     - ctp_e2_top
   * - A, release 4.0's floorplan and grid scripts, full tile at 272 rows
     - 5 (7 after the repair's reroute), WNS +0.348
     - 1 (last count printed; the final report was not kept), WNS +0.411
     - 19 (4 threads; WNS not kept)
     - 8, WNS +0.274 after the ECO
   * - B, stack and straps planned together (commit 36cffaa)
     - 4, WNS +0.240
     - 0, WNS +0.491
     - 0, WNS -0.062
     - 4, WNS +0.002
   * - C, B with the tile's SRAM column moved 3.52 um east to put its east
       edge on a gcell edge (4 threads)
     - 8, WNS +0.345
     - 0, WNS +0.385
     - not run
     - not run

WNS is the setup slack at slow on the global routes. Attempt B came out of
fourteen scratch placements (fp-a to fp-n) of the four levels with these
ideas taken one at a time. Their build folders were removed when the disk
filled during the trials, so only the final candidate's figures are kept.
B plans the top's stack and straps together: every SRAM pin edge lies on a
gcell edge, the stack's x is the gcell position nearest the spine's centre
that keeps both corridors at 145 um and both stack edges two gcells (14.4
um) from every TopMetal1 strap where one exists, two rows are cleared along
each pin edge, the rail vias of straps within 100 um of the stack and in
its valleys are removed, and the derivative's lower valley is two gcells
wider than its upper (21 and 17), because its hub logic sends 1.6 times as
many wires out of it. In the tiles every rail joins a strap by one cut
instead of ten, and no rail via stands on a strap within 50 um of an SRAM's
pin-side corner.

B takes the full top from 19 edges to 0 and the derivative's tile to 0, and
the derivative's top from 8 to 4. The full tile's four edges lie at the
east end of SRAM 1's pin edge (x 597.6 to 612.0 um, y 374.4 to 388.8 um),
where the VSS strap at x = 588.56 um stands 12.7 um from the column's east
edge at 601.28 um, which splits a gcell, and where engines 0 and 1 and the
BIST's address bus leave the valley. Each edge carries one track more than
its capacity (23 of 22, 9 of 8, 19 of 18). Attempt C put the column's east
edge on the gcell edge at 604.80 um, 16.24 um from that strap. The mouth
kept its overflow and four more edges came up in the valleys, so C was not
taken. In the derivative's top two of the four edges lie at the east mouth
of the lower valley (x 1728.0 to 1742.4 um at the pin edge of SRAM 3, whose
east edge at 1727.68 um splits a gcell, since the stack is 108.96 gcells
wide), one at its west mouth and one in the hub logic below the stack, each
one track over.

B's top grid failed the sign-off's static IR drop. With the rail vias of
every strap within 100 um of the stack and in its valleys removed, the
derivative's VSS dropped 1.52% under SRAM 3 and, once the rails under the
stack kept theirs, 1.50% in the upper valley, and the full top's VSS 5.57%
in the west corridor and VDD 2.47% in the upper valley (limit 1.5%). The
grid that was taken (commit e7f1443) removes the rail vias only on straps
within 20 um of the stack's west and east edges, and the rails in the
valleys and under the stack keep theirs. Both tops then pass the IR check,
and the global routes end as follows:

.. list-table::
   :header-rows: 1

   * - Layout
     - ctp_tile
     - ctp_e2_tile
     - ctp_top
     - ctp_e2_top
   * - release 5.0 (B with the grid of commit e7f1443)
     - 4
     - 0
     - 0
     - 12, ECO WNS +0.062

The full tile and the derivative's top therefore start detailed routing
with 4 and 12 edges over the adjusted capacity, each with one track over
and free tracks, against the flow's rule, and detailed routing clears them
with 0 violations. The derivative's top's figure is the price of its IR
drop, since the grid that gave 4 edges failed the IR check. This stays
open.
