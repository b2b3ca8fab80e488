Closure: flow timing against sign-off, the ECO stage and the top's clock tree
============================================================================

Run route-6 rebuilt the tile from the same RTL and scripts as route-5, to the
same routed layout, and eco-1 is the new ECO stage on it. Run route-top-2
rebuilt the top from synthesis on the tile views of eco-1, and eco-top-1 is
its ECO stage. All figures below are at the sign-off corners, func mode,
unless a line says otherwise. Run folders are under ``build/``.

Flow timing against sign-off
----------------------------

Before this change the flow timed its routed layouts on the place-and-route
tool's own extraction, and its worst setup slack was about 0.11 ns kinder
than the sign-off's: tile route-5 +0.330 ns against signoff-5 +0.220 ns, top
route-top-1 +0.430 ns against signoff-top-1 +0.319 ns.

The first check separated the timer from the parasitics. A slack-only run of
the sign-off command on route-5 (``signoff run signoff/ctp_tile.toml --only
slack,clocks``, folder build/probe/tile_slack) wrote its SPEF files, and the
flow's timer read the slow and fast ones with the operating constraints and
gave +0.2197 ns setup at slow and +0.0339 ns hold at fast, against the
sign-off's +0.2203 and +0.0339 ns. The flow reads the same constraints, the
same cell views and the same SRAM views as the sign-off (the kit's, with the
fast corner at -55 C), so this agreement rules out the timer, the derates,
the views and the port budgets' reference as causes: the whole difference
lies in the parasitics.

The sign-off extracts with OpenROAD's extractor and the kit's rules at their
nominal model, and makes its corners from that one extraction: the slow
corner's capacitance is the nominal times 1.12 and the fast corner's times
0.88 (the sign-off notes this in its corners check). The flow extracted with
the place-and-route tool's own extractor at nominal for every corner. On the
tile's routed layout the two extractions give (sums and single nets read from
the SPEF files that each wrote):

.. list-table::
   :header-rows: 1

   * - Item
     - Place-and-route extraction
     - Sign-off extraction, nominal
   * - Total net capacitance
     - 224.6 pF
     - 217.2 pF (243.2 pF at slow, 191.1 pF at fast)
   * - Resistance of clock net clknet_0_clk
     - 180 ohm
     - 351 ohm
   * - Resistance of clock net clknet_leaf_7_clk
     - 221 ohm
     - 456 ohm
   * - Capacitance of the same two nets
     - 38.2 and 50.5 fF
     - 38.1 and 50.9 fF

So the flow saw the slow corner's capacitance about 8% low and its wire and
via resistance about half of the sign-off's. The longer the net, the more
that counts, which is why clock paths and long data nets carry most of the
difference.

``make timing-compare`` times the routed layout (before the ECO) of each
level both ways, with the 20 worst setup paths at slow and hold paths at fast
of the sign-off's parasitics matched path by path against the old setup, and
splits each difference into launch clock, data wires, data cells, capture
clock and the check (uncertainty, pessimism and the library's setup or hold
time). Differences are sign-off minus the old flow; a positive clock entry is
a later sign-off arrival.

.. list-table::
   :header-rows: 1

   * - Level, check
     - Old flow
     - Sign-off parasitics
     - Mean difference of the matched paths (launch, wires, cells, capture,
       check)
   * - tile setup, slow
     - +0.3296
     - +0.2197
     - -0.067 (+0.071, +0.024, +0.040, +0.065, +0.003), 18 of 20 matched
   * - tile hold, fast
     - +0.0437
     - +0.0339
     - -0.011 (+0.023, 0.000, -0.001, +0.033, 0.000), 20 of 20
   * - top setup, slow
     - +0.4614
     - +0.3184
     - -0.056 (+0.208, +0.018, +0.016, +0.174, +0.012), 20 of 20
   * - top hold, fast
     - +0.0777
     - +0.0493
     - -0.027 (+0.088, +0.004, -0.005, +0.115, +0.001), 20 of 20

The worst tile path, SRAM read data of engine 0 into its multiplier, loses
0.149 ns: 0.071 on the launch clock and 0.060 on the capture clock, which
cancel, and 0.140 in the data path (0.038 wires, 0.102 cells, the cells
slowed by the extra load). The worst top path, u_ingest.u_port.held_seen
from the frame timer, loses 0.377 ns, of which 0.21 in the wires and 0.19 in
the cells of one long net, and its launch and capture clocks come 0.19 and
0.20 ns later at sign-off. At the top the clock itself is where most of the
difference sits: 2 mm of spine between the clock pin and the SRAM stack.

The fix is in the flow's routed timing, not in its margins: the ECO stage
(below) extracts each routed layout with the sign-off's method (one
extraction by OpenROAD's extractor with the kit's rules, and the slow, typical
and fast SPEFs at 1.12, 1 and 0.88 times its capacitance), and times, repairs
and reports on those SPEFs. The SPEFs that the stage writes for the tile are
byte for byte those of the sign-off run but for the date line. The views of
both levels are now also written on them, so the top reads tile views that
match the tile's sign-off.

After the change, ``make signoff-compare-tile`` and ``make signoff-compare-top``
hold the ECO stage's figures of the final layouts against the whole sign-off
runs signoff-6 (tile) and signoff-top-3 (top), corner by corner:

.. code-block:: text

   ctp_tile: eco-1 against signoff-6
   corner  setup flow  sign-off    diff  hold flow  sign-off    diff
   slow        0.2199    0.2205 -0.0006     0.3429    0.3423  0.0006
   typ         1.6951    1.6945  0.0006     0.1964    0.1968 -0.0004
   fast        1.9920    1.9920  0.0000     0.1035    0.1034  0.0001
   largest difference 0.6 ps

   ctp_top: eco-top-1 against signoff-top-3
   corner  setup flow  sign-off    diff  hold flow  sign-off    diff
   slow        0.3188    0.3206 -0.0018     0.2845    0.2841  0.0004
   typ         1.9019    1.9023 -0.0004     0.1661    0.1660  0.0001
   fast        2.5344    2.5350 -0.0006     0.0832    0.0826  0.0006
   largest difference 1.8 ps

Flow and sign-off now agree within 1.8 ps on WNS and worst hold at every
corner, against the 20 ps asked for. The flow times its three corners in one
session and the sign-off one corner at a time; the remaining picoseconds were
not traced further.

The ECO stage
-------------

``make tile-eco`` and ``make top-eco`` run after detailed routing. The stage
extracts the routed layout (``routed.def``) as above, times all three corners
with the operating constraints and scan_en free, repairs setup and hold to the
flow's margins (tile: setup 0, hold 0.05 ns, 0.10 ns at the SRAMs' clock
pins; top: setup 0.05 ns, hold 0.05 ns), legalizes only the new and resized
cells with every other cell locked, routes again in detail only the nets that
are new or changed or touch a changed cell, and checks router rules and
antennas. Fill follows at the top; at the tile, whose fill goes in before
detailed routing, the stage takes it out and places it again. The layout is
then extracted again and timed in both modes, and the table below is the
stage's report (reports/eco_table.txt). Its output, ``final.def``, is what
GDS, the views and the sign-off read.

Tile, route-6 into eco-1 (build/ctp_tile/reports/eco_table.txt):

.. code-block:: text

   mode   corner  WNS before  WNS after  TNS before  TNS after  hold before  hold after
   func   slow        0.2197     0.2199      0.0000     0.0000       0.1763      0.3429
   func   typ         1.6876     1.6951      0.0000     0.0000       0.0907      0.1964
   func   fast        1.9875     1.9920      0.0000     0.0000       0.0337      0.1035
   shift  slow       22.4871    22.4988      0.0000     0.0000       0.1763      0.3429
   shift  typ        23.0216    23.0291      0.0000     0.0000       0.0907      0.1964
   shift  fast       23.3215    23.3260      0.0000     0.0000       0.0337      0.1035
   cells added 201, resized 9, removed 0; nets routed again 353; router violations 0, antenna violations 0

Top, route-top-2 into eco-top-1 (build/ctp_top/reports/eco_table.txt):

.. code-block:: text

   mode   corner  WNS before  WNS after  TNS before  TNS after  hold before  hold after
   func   slow        0.3184     0.3188      0.0000     0.0000       0.2056      0.2845
   func   typ         1.9020     1.9019      0.0000     0.0000       0.1278      0.1661
   func   fast        2.5344     2.5344      0.0000     0.0000       0.0498      0.0832
   shift  slow       20.7548    20.7547      0.0000     0.0000       0.2057      0.2845
   shift  typ        21.9360    21.9359      0.0000     0.0000       0.1278      0.1661
   shift  fast       22.5684    22.5684      0.0000     0.0000       0.0498      0.0832
   cells added 374, resized 7, removed 0; nets routed again 740; router violations 0, antenna violations 0

On both levels the only repair was hold at fast, where the sign-off's
parasitics showed slack under the 0.05 ns margin: at the tile on the win_data
window registers and the configuration registers (0.034 ns before), at the
top on the sample port's pin registers (0.0498 ns before). Setup met the
margins; the resized cells are the hold repair's.

The top's clock tree
--------------------

``scripts/clock_tree.tcl`` reads a routed tree: the cells of each level, the
arrival at every sink, and the chain from the clock port to chosen sinks. On
route-top-2 at slow, on the sign-off's parasitics:

.. code-block:: text

   level 0: 1 cells (1 sg13g2_inv_16)
   level 1: 1 cells (1 sg13g2_inv_16)
   level 2: 1 cells (1 sg13g2_inv_16)
   level 3: 4 cells (2 sg13g2_inv_8, 1 sg13g2_inv_16, 1 sg13g2_inv_4)
   level 4: 6 cells (5 sg13g2_buf_8, 1 sg13g2_buf_16)
   level 5: 4 cells (2 sg13g2_buf_8, 2 sg13g2_buf_16)
   level 6: 6 cells (4 sg13g2_buf_16, 1 sg13g2_buf_8, 1 sg13g2_buf_2)
   level 7: 14 cells (9 sg13g2_buf_16, 5 sg13g2_buf_8)
   level 8: 53 cells (12 sg13g2_buf_16, 32 sg13g2_buf_8, 5 sg13g2_slgcp_1, 1 sg13g2_buf_2, 3 sg13g2_buf_4)
   ...
   level 13: 804 cells (401 sg13g2_inv_4, 55 sg13g2_inv_2, 259 sg13g2_inv_8, 15 sg13g2_buf_4, 2 sg13g2_buf_8, 2 sg13g2_inv_1, 70 sg13g2_inv_16)
   level 14: 278 cells (200 sg13g2_inv_4, 65 sg13g2_inv_8, 2 sg13g2_inv_1, 6 sg13g2_inv_16, 5 sg13g2_inv_2)
   level 15: 89 cells (79 sg13g2_inv_4, 3 sg13g2_inv_2, 4 sg13g2_inv_8, 1 sg13g2_inv_1, 2 sg13g2_inv_16)

   tile: 4 sinks, arrival 0.800 to 0.814 ns (mean 0.809), depth 5 to 5
     0.800 ns depth 5 at (2200, 799) u_tile_3/clk
     0.812 ns depth 5 at (1067, 1846) u_tile_0/clk
     0.812 ns depth 5 at (2200, 1846) u_tile_1/clk
     0.814 ns depth 5 at (1067, 799) u_tile_2/clk
   sram: 4 sinks, arrival 1.978 to 2.106 ns (mean 2.017), depth 12 to 13
     1.978 ns depth 12 at (1625, 1820) u_ingest.g_tile\[1\].u_sram.u_macro/A_CLK
     1.980 ns depth 12 at (1625, 1438) u_ingest.g_tile\[3\].u_sram.u_macro/A_CLK
     2.005 ns depth 12 at (1625, 1573) u_ingest.g_tile\[2\].u_sram.u_macro/A_CLK
     2.106 ns depth 13 at (1625, 1954) u_ingest.g_tile\[0\].u_sram.u_macro/A_CLK
   register: 10468 sinks, arrival 2.035 to 2.400 ns (mean 2.133), depth 12 to 16
     2.035 ns depth 14 at (1339, 266) u_cell_map.g_bank\[0\].g_cell\[26\].value\[8\]$_DFF_P_/CLK
     2.400 ns depth 15 at (1840, 1453) u_ingest.g_tile\[3\].u_sram.read_data\[45\]$_DFF_P_/CLK

(build/ctp_top/reports/clock_tree.txt, ``make top-clock-tree``; levels count
from the clock port, and the gate cells of level 9 and below are the
design's clock gates, sg13g2_slgcp_1.)

What sets the latency. The tiles' clock pins are reached in 5 stages and
0.80 to 0.81 ns: three sg13g2_inv_16 run from the clock pin on the south edge
(x = 1983 um) up the spine to its middle (y = 1217 um, 0.45 ns), and one
inverter and one buffer lead to each tile's pin. The tile adds its own
insertion delay of 1.21 ns at slow (route-6), so the tiles' registers are
clocked at about 2.0 to 2.1 ns, and the tree builder brings the top's
registers to the same time: their mean is 2.13 ns. The top's latency is
therefore the tile's insertion plus the route to the tile pins. A hand-built
trunk up the spine could at best save the detour of the two southern tiles
(up to y = 1217 um and back to their pins at y = 799 um, about 0.1 ns); it
would not touch the 1.21 ns inside the tiles.

What sets the skew. The registers' arrivals spread from 2.035 to 2.400 ns.
The late end is the registers behind clock gates in the upper spine: sample
SRAM 3's capture gate is fed at 1.65 ns and its 64 registers are clocked
0.70 to 0.75 ns later, through four levels of small inverters; the unpacker's
slot gates, 256 registers each, are fed early (1.27 to 1.32 ns) and still
land at 2.13 to 2.30 ns. At the clock tree stage, on estimated wires, the same
gated branches were within 0.09 ns of the mean (2.31 against 2.22 ns); after
routing, on the sign-off's parasitics, they are 0.27 ns above it. The tree
builder balances gated branches on the estimate, which understates the
resistance of their wide, lightly driven nets, so the spread appears only
after routing. A trunk does not change the gated branches either.

Three variants of the tree stage were run on the same placement (route-top-2's,
``make top-tree-variants``, each routed in a build folder of its own and
extracted with the sign-off's method; figures before the ECO):

.. list-table::
   :header-rows: 1

   * - Variant
     - Setup slow
     - Hold fast
     - Register arrivals (mean)
     - Tile pins
     - Clock cells
   * - present: cluster 8, skew bound 0.25 ns
     - +0.318
     - +0.050
     - 2.035 to 2.400 (2.133)
     - 0.800 to 0.814
     - 2,861
   * - skew bound 0.10 ns
     - +0.382
     - +0.046
     - 2.014 to 2.377 (2.127)
     - 0.724 to 0.741
     - 2,923
   * - sink clusters at most 60 um across
     - +0.404
     - +0.054
     - 2.216 to 2.642 (2.389)
     - 0.842 to 0.907
     - 5,306
   * - late gates fed one level higher, by the estimate, 3 rounds
     - +0.165
     - +0.002
     - 1.650 to 2.764 (2.163)
     - 0.783 to 0.809
     - 2,861

None of them lowers the latency or the spread: a tighter skew bound leaves the
gated branches as they are; small clusters nearly double the clock cells and add
0.26 ns of latency and 0.06 ns of spread; feeding late gates earlier by the
estimate chases a mean that moves with them and widens the spread to 1.1 ns.
The present tree therefore stands. Its figures are in the top's sign-off
signoff-top-3: clock latency 2.031 ns (the mean at the port registers), skew
0.349 ns over all registers and port skew 0.170 ns against a limit of
0.5 ns; the paths that its skew touches are timed there. The worst
setup path no longer runs from an SRAM: it is u_ingest.u_port.held_seen from
the frame timer (+0.318 ns), whose launch register is clocked 0.16 ns after
its capture register.
