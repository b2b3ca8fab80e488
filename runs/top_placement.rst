Top placement
=============

The top was floorplanned at 3308.16 x 1999.62 um (6.62 mm2, ratio 1.65) with
the tiles R0 on the west and MY on the east, channels of 18.9 to 19.4 um, the
four sample SRAMs at the spine's north end as two facing pairs with 124 um
corridors beside them, and all 305 pins on the south edge of the spine in the
hub's order. The tiles were read as their abstracts and the Liberty views of
their placed layout.

Sample-port path (run place-top-1)
----------------------------------

The first run held the 270 port registers in a band along the pin edge and
failed on one endpoint by 1.862 ns. The path ran from the smp_cell pin
register at the south edge to the arrival bits beside the SRAM valleys and
back to the duplicate decision, about 1.3 mm each way within one cycle. The
input-side RTL of commit b693cc4 registers the period-start clear one cycle
earlier, and with it the same path passes by about 0.6 ns (run place-top-3).
The path still spans the spine in one cycle, so it stays on the list of risks.

Congestion (finding R5)
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Beside the SRAM pairs (H / V)
   * - place-top-1
     - first floorplan
     - 1,499
     - not split
   * - place-top-2
     - real tile views in place of an estimate
     - 1,299
     - 156 / 45
   * - place-top-3
     - valleys of 30 rows, SRAM grid pitch 40 um, row halo 10 um
     - 1,091
     - 142 / 47

The remaining overflow is on Metal3 (774) and Metal5 (248). The horizontal
part lies at the east end of the lower valley, where the 64 read-data bits of
SRAM 3 converge on feeder 3, whose registers the placer put in the east
corridor. Finding R5 is therefore still open after these runs. Partial
blockages in the corridors (overflow about 8,000) and a placement density of
0.75 were tried and dropped.

Utilization (finding R6)
------------------------

The spine's logic region below the SRAM stack places at 59.5% (803,382 um2 of
cells in 1,351,044 um2 of rows), under the 68% that the plan allows.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Overflow
     - Spine utilization
   * - place-top-1
     - -1.862
     - -1.862
     - 1,499
     - 59.3%
   * - place-top-3
     - +0.325
     - 0
     - 1,091
     - 59.5%

Run ci-3ef90a7 is the clean build of commit 3ef90a7 that CI makes. It
placed with +0.161 ns (+0.241 ns at global route) and overflowed by 2,359
tracks, 319 horizontal and 667 vertical of them beside the SRAM pairs, with
the tile views rebuilt from that commit's tile. Its placement and routing
scripts are those of place-top-3, so the difference comes from the tile views
and the placement that follows them. Hold before the clock tree was -0.251 ns.

The top's scan segments were not stitched in these runs, and hold, the clock
tree and detailed routing were not run.
