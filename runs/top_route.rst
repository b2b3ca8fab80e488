Top clock tree, routing and sign-off
====================================

The top was carried from placement through scan stitching, the clock tree,
timing repair at slow_1p08V_125C and fast_1p32V_m40C, global and detailed
routing, fill and GDS, with the four tiles read as the abstract and the
per-corner Liberty views of the routed tile (run signoff-3 of the tile's
record). Flow figures are on the flow's own extraction, sign-off figures on
the sign-off command's.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS slow (ns)
     - Hold slow / fast (ns)
     - Overflow
     - Router DRC
     - Cell area (um2)
   * - place-top-3
     - global route, before the reshape
     - +0.325
     - not run
     - 1,091
     - not run
     - 803,382
   * - route-top-1
     - clock tree
     - +0.427
     - +0.278 / +0.100
     - n/a
     - n/a
     - n/a
   * - route-top-1
     - global route, hold and antenna repair
     - +0.428
     - +0.279 / +0.076
     - 0
     - n/a
     - n/a
   * - route-top-1
     - detailed route, fill, extracted
     - +0.430
     - +0.206 / +0.069
     - 0
     - 0
     - 1,050,020
   * - signoff-top-1
     - whole sign-off of route-top-1
     - +0.319
     - +0.238 / +0.057
     - 0
     - 0
     - 1,050,020

Run route-top-1 is the build of commit ba2d0f6's top flow at 8 threads on the
tile of signoff-3. Its final layout has 260,541 instances, 209,649 of them
fill, on a die of 3267.84 x 2075.22 um.

Congestion beside the SRAM pairs (finding R5)
---------------------------------------------

Run place-top-3 still overflowed by 1,091 tracks, 142 horizontal and 47
vertical of them beside the SRAM pairs. The floorplan and routing scripts
were changed together for the next runs, and the global route has had no
overflow since:

* The spine was widened to 1093.92 um, so that the corridors beside the
  stack are 151.68 um (west) and 157.76 um (east), and the valleys between
  the facing SRAMs of each pair hold 36 rows.
* The router's layer capacity is adjusted by zone. Metal2 is cut to 0.65 and
  Metal3 to 0.50 over the spine's logic, while the corridors keep more
  Metal2 and the valleys more Metal3.
* Only the clock tree's root gets wide spacing, because the spaced lower
  levels overflowed the corridors.
* The TopMetal1 straps drop to Metal5 with one cut a via level and are
  aligned with the routing cells, so that a stack blocks fewer tracks.
* The rows keep a halo of 20 um from the SRAMs.

The log of route-top-1 gives:

.. code-block:: text

   route: beside the SRAM pairs (x 1086.7-1238.4 and 2022.9-2180.6, y above 1319.2) overflow 0 horizontal, 0 vertical
   route: elsewhere overflow 0 horizontal, 0 vertical

Hold into the SRAMs
-------------------

At the fast corner the sample SRAMs' data inputs (A_DIN) missed hold after
detailed routing when the tree stage repaired to 0.05 ns. The tree stage now
repairs hold with 0.10 ns in hand, and a second hold repair runs on the
global routes with 0.05 ns, both with scan_en free so that the shift paths
are repaired as well. The sign-off's worst hold is now +0.057 ns at fast, at
the smp_data[126] port register, and the worst SRAM input slew is 0.357 ns
at slow against 0.595 ns.

Tile pins and antennas
----------------------

The tile's abstract carries no antenna data, so the router can't see a long
wire into a tile input. The tree stage places a diode (sg13g2_antennanp)
beside each tile input and beside each gate that a tile drives, 856 in all.
The sign-off's antenna check passed with 0 nets, and the router's check found
0 violations after detailed routing.

Sign-off
--------

The whole run signoff-top-1 (36 minutes, -j 8) gave:

.. code-block:: text

   SIGNOFF FAIL ctp_top (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record

The one failure was the tile's verdict, which was FAIL in signoff-3 only
because of the pending row of the tile's record. Its figures were setup
+0.319 ns at slow (SRAM 2's read data into its capture flop), hold +0.057 ns
at fast, port skew 0.186 ns at slow, a clock tree of 10,476 pins, 123.0 mW
with each tile at its own 22.7 mW, and static IR drop of 0.48% (VDD) and
0.52% (VSS). DRC (862 rules) and LVS (260,541 instances) were clean. The IR
drop was computed with the supplies fed at the 330 VDD and 320 VSS points
where the chip's TopMetal2 straps, 200 um apart for each net, cross the top's
TopMetal1 straps. The excerpt of the report is in signoff_ctp_top.txt.

After the tile's record was written and its run passed (signoff-4, then
signoff-5 with the extended reset test), the whole run was repeated as
signoff-top-2 with the same figures:

.. code-block:: text

   SIGNOFF PASS ctp_top: 31 passed; not applicable: frozen, rebuilt, faults

The tile's abstract has no antenna data, so the sign-off's antenna check can
miss a long wire into a tile pin. As a one-off probe outside make, a
stricter copy of the kit's antenna deck, made at run time, was run over the
top's GDS with the tiles merged in (26 minutes). It reported no violation.

The sign-off command reads the tiles through their Liberty views, not flat.
Flat timing of the top with the four routed tiles (make top-flat-timing) is
recorded in the README's status table.
