Tile placement
==============

The tile was floorplanned at 1107.84 x 990.36 um, sized from the synthesized
area at 68% of the logic rows with the scan-flop growth counted, with the four
coefficient SRAMs in a column on the west edge and all 215 signal pins on the
east edge. Every flop was swapped for its scan twin after the floorplan and
stitched by location into four chains of 1,193 to 1,196 flops after a first
global placement.

Grid check (finding R4)
-----------------------

The TopMetal1 straps (4 um wide, 100 um pitch per net, VDD on the tile's
vertical axis) are tied by via stacks to the Metal1 rails, and Metal5 straps
cross the SRAMs' Metal4 supply pins. check_power_grid passed on VDD and VSS on
the grid alone and again after placement, so no instance is left without a
supply.

Timing
------

Run place-tile-1 (RTL of commit 69eae58) placed with a worst slack of
+0.043 ns. Run place-tile-2, after the result-stage changes of commit 9fe65a2,
gave one failing endpoint:

.. code-block:: text

   Startpoint: g_engine[0].u_engine.u_sram.read_data[3]$_DFF_P_
   Endpoint: g_engine[0].u_engine.u_dot_product.g_lane[0].u_multiplier.partial_low[21]$_DFF_P_
        5    0.138    0.872    0.877    0.877 ^ ...u_sram.read_data[3]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
                           -0.368    6.098   library setup time
                                    -0.066   slack (VIOLATED)

The capture flop at the SRAM pins drives 138 fF with a 0.87 ns slew into the
first multiplier stage, and the scan flop's setup time is 0.37 ns. The path is
0.066 ns short with ideal clocks and no repair, well inside the 0.33 ns bound
for this stage. Sizing the capture flop's load in timing repair is expected
to clear it, and a trial repair after placement gave +0.395 ns. That repair is
not yet part of the committed flow.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Row utilization
   * - place-tile-1
     - +0.043
     - 0
     - 71.2%
   * - place-tile-2
     - -0.066
     - -0.066
     - 71.2%

Hold, the clock tree and routing were not run in these records.
