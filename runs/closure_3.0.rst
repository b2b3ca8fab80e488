Closure at 6.000 ns
===================

Release 3.0 closes release 2.1's function at 166.7 MHz. The plan is in
*ulexite-ctp specification*, section Release 3.0: 166.7 MHz, and rests on the
run record *Timing study at 6.000 ns*. Every run below rebuilt both levels
from synthesis with ``make tile top`` at 8 threads. A whole level takes two to
five minutes, so each change was judged on the placed tree and the global
routes and then carried through the ECO stage. Slack is at the slow corner
and hold at the fast corner, in ns, on the extraction that the sign-off uses.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tile, tree / routed / final
     - Top, tree / routed / final
     - Hold, tile and top
   * - r30-a
     - the period at 6.000 ns in both levels' constraints, so that
       synthesis, placement and repair aim at it; each SRAM's clock 0.6 ns
       ahead of the balanced tree
     - +0.516 / +0.297 / +0.297
     - +0.067 / +0.199 / +0.182
     - +0.100, +0.105
   * - r30-b
     - the tile's chains cut to lengths within one flop, and the top's
       flops shared so that the 16 whole chains are within one flop
     - as r30-a
     - n/a / +0.159 / +0.158
     - +0.100, +0.099
   * - r30-c
     - the tile's port shares of the plan in place of 4.0 ns at every port
     - +0.382 / +0.105 / +0.105
     - -0.055 / -0.149 / +0.072
     - +0.102, +0.099
   * - r30-d
     - each tap timed by its lead over the read flops, the nearest to 0.7 ns
       of at least 0.6 kept, the new buffer beside the tap's driver (review
       rows T2 and T3)
     - +0.441 / +0.380 / +0.380
     - +0.247 / +0.098 / +0.099
     - +0.105, +0.094
   * - r30-e
     - the top's lead 0.4 ns, at least 0.3
     - as r30-d
     - +0.007 / -0.179 / +0.134
     - +0.105, +0.102

Release 2.1's layouts missed 6.000 ns by 0.326 ns in the tile and 0.432 ns at
the top. In r30-a the tile's SRAM reads, which were 192 of its 288 failing
endpoints, left the list of the worst paths, and the multiplier, dot product
and bin decision paths, mapped and repaired for 6.000 ns, kept +0.30 ns. The
top's read-back path of release 2.1 ran through the veto ECO's spare cells.
Synthesized from the RTL with the change, it is no longer among the worst
paths.

The tile's worst path after r30-c runs from a coefficient capture flop
through a multiplier stage (g_engine[3] read_data[5] to partial_low[20], +0.105
ns). The top's worst path runs from a bank of the cell map through the first
stage of the cluster network (snapshot_bank[0] to stage1_sector[0][7][18],
+0.072 ns), whose launch and capture sit behind different clock gates. The
top leaves its tree with -0.055 ns and its routes with -0.149 ns on 4
endpoints, and the ECO stage, which repairs on the sign-off's extraction,
closes them with 1,209 added and 67 resized cells. With the port shares the tile's worst path stayed in a multiplier stage
and fell from +0.297 to +0.105 ns, since synthesis and placement of the new
constraints fell differently. Its worst input path keeps +0.167 ns (a scan
input at 4.40 ns) and its worst output +1.531 ns.

The review of the plan (*ulexite-ctp design review*, section Release 3.0)
found that the first rule chose taps by a minimum against the SRAM's own leaf,
which gave leads of 0.54 to 0.98 ns, and that the new buffer beside the SRAM
hung up to 450 um of wire on a shared net of the tree. In r30-d every tap is
timed with the buffer in place and the buffer stands beside the tap's
driver. The tile's leads came out at 0.75 to 0.81 ns on the placed tree, and
the tile rose to +0.380 ns. At the top, leads of 0.65 to 0.97 ns made the
write path from the unpacker into the sample SRAMs the worst (+0.099 ns into
SRAM 3), while the reads kept +0.63 ns or more. The top's reads missed by only
0.05 ns with a balanced tree, so in r30-e its lead aims at 0.4 ns. Its leads
came out at 0.36 to 0.50 ns, its reads keep +0.41 ns or more, and its worst
path is the unpacker's write enable into SRAM 2 at +0.133 ns.

The layouts of r30-e are those that go to sign-off. A checkout in another
folder rebuilt r30-c with the same DEFs, byte for byte (tile 9e76bb92..., top
03537dd9...).

SRAM paths
----------

``make sram-paths`` times every SRAM of one level on its final layout, at
slow and fast in one session, and writes one row for each SRAM to
build/sram_paths/NAME.txt. SRAM_PATHS_LEVEL chooses the level (tile or top),
and SRAM_PATHS_DB, SRAM_PATHS_SPEF, SRAM_PATHS_SDC and SRAM_PATHS_TILE_VIEWS
can point it at another build. The layouts are only read. Both releases were
timed by the same script at 6.000 ns, each level in about two seconds:

* release 3.0: the final layouts of r30-e (DEF SHA-256 6a280de1... for the
  tile and e4a48a09... for the top, the layouts of the sign-off runs), with
  their final_slow and final_fast parasitics and the constraints of commit
  114ea9b, from the checkout in /var/cache/ulexite-r30/wt;
* release 2.1: its tile and the veto ECO's top, the layouts of the run
  record *Timing study at 6.000 ns*, with release 2.1's constraints at 6.0 ns
  from build/study/sdc/6.000.

.. code-block:: text

   build=/var/cache/ulexite-r30/build
   make sram-paths SRAM_PATHS_LEVEL=top SRAM_PATHS_NAME=r30_top THREADS=4 \
       SRAM_PATHS_DB=$build/ctp_top/final.odb SRAM_PATHS_SPEF=$build/ctp_top/parasitics/final \
       SRAM_PATHS_SDC=/var/cache/ulexite-r30/wt/constraints/ctp_top_func.sdc \
       SRAM_PATHS_TILE_VIEWS=$build/ctp_tile/views
   make sram-paths SRAM_PATHS_LEVEL=top SRAM_PATHS_NAME=r21_top THREADS=4 \
       SRAM_PATHS_DB=build/ctp_top_veto/final.odb SRAM_PATHS_SPEF=build/ctp_top_veto/parasitics/final \
       SRAM_PATHS_SDC=build/study/sdc/6.000/ctp_top_func.sdc SRAM_PATHS_TILE_VIEWS=build/ctp_tile/views

The lead is the mean clock arrival at the flops that capture the read data
less the arrival at A_CLK, both late arrivals at slow, as the tree step
times its taps. Read is the worst setup slack of the paths from A_DOUT at
slow, and read hold the worst hold at fast of the paths from A_DOUT into the
same flops. The inputs are split into address (A_ADDR), control (A_MEN,
A_WEN, A_REN and A_BM) and write data (A_DIN), with the worst setup at slow
and the worst hold at fast of each. The mask pins A_BM are tied high in both
wrappers and carry no path. Each figure names the pin that sets it.

.. list-table:: SRAM clock leads over the read flops, ns
   :header-rows: 1

   * - SRAM
     - Target and least lead of the plan
     - Tap chosen on the placed tree
     - Final layout, mean
     - Final layout, earliest flop
   * - tile, engine 0
     - 0.7, 0.6
     - 0.814
     - 0.872
     - 0.869
   * - tile, engine 1
     - 0.7, 0.6
     - 0.751
     - 0.829
     - 0.824
   * - tile, engine 2
     - 0.7, 0.6
     - 0.780
     - 0.832
     - 0.824
   * - tile, engine 3
     - 0.7, 0.6
     - 0.758
     - 0.816
     - 0.808
   * - top, sample SRAM 0
     - 0.4, 0.3
     - 0.497
     - 0.553
     - 0.522
   * - top, sample SRAM 1
     - 0.4, 0.3
     - 0.459
     - 0.601
     - 0.595
   * - top, sample SRAM 2
     - 0.4, 0.3
     - 0.358
     - 0.817
     - 0.780
   * - top, sample SRAM 3
     - 0.4, 0.3
     - 0.444
     - 0.677
     - 0.665

The taps come from the tree stage's log (``sram clock: ... ahead of its read
flops``). Every lead of the final layouts lies above the plan's target. The
tile's leads grew by 0.05 to 0.08 ns from the placed tree to the final
layout. At the top they grew by 0.06 to 0.46 ns, and sample SRAM 2 leads its
read flops by 0.817 ns, twice its target. Its tap and its read flops part
at clkbuf_2_0_0_clk, on the tree's third level. On the placed tree the
wire from the new buffer to A_CLK (0.19 pF) was estimated at 0.23 ns, and
routed it takes 0.08 ns (early arrivals), while the read flops, behind their
capture gate on the other branch, are clocked 0.27 ns later after routing.
The lead costs that SRAM's inputs their setup: its control (+0.133 ns at
A_MEN) and address (+0.159 ns) are the top's worst paths, against +1.809 and
+2.900 ns in release 2.1.

.. list-table:: ctp_tile, coefficient SRAMs at 6.000 ns, slack in ns (setup and read at slow, hold at fast)
   :header-rows: 1

   * - SRAM
     - Release
     - Lead
     - Read
     - Address setup
     - Control setup
     - Data setup
     - Address hold
     - Control hold
     - Data hold
     - Read hold
   * - engine 0
     - 2.1
     - 0.108
     - -0.044 (A_DOUT[28])
     - +4.224 (A_ADDR[3])
     - +3.861 (A_MEN)
     - +3.158 (A_DIN[3])
     - +0.193 (A_ADDR[7])
     - +0.163 (A_WEN)
     - +0.099 (A_DIN[12])
     - +1.766 (A_DOUT[46])
   * - engine 0
     - 3.0
     - 0.872
     - +0.661 (A_DOUT[11])
     - +3.959 (A_ADDR[1])
     - +3.196 (A_MEN)
     - +3.027 (A_DIN[4])
     - +0.311 (A_ADDR[5])
     - +0.458 (A_REN)
     - +0.291 (A_DIN[29])
     - +1.467 (A_DOUT[20])
   * - engine 1
     - 2.1
     - 0.117
     - -0.049 (A_DOUT[32])
     - +4.406 (A_ADDR[4])
     - +3.720 (A_MEN)
     - +3.163 (A_DIN[3])
     - +0.209 (A_ADDR[5])
     - +0.161 (A_REN)
     - +0.096 (A_DIN[12])
     - +1.759 (A_DOUT[47])
   * - engine 1
     - 3.0
     - 0.829
     - +0.598 (A_DOUT[11])
     - +4.210 (A_ADDR[3])
     - +3.375 (A_MEN)
     - +3.073 (A_DIN[4])
     - +0.235 (A_ADDR[7])
     - +0.391 (A_REN)
     - +0.254 (A_DIN[29])
     - +1.489 (A_DOUT[44])
   * - engine 2
     - 2.1
     - 0.040
     - -0.207 (A_DOUT[16])
     - +4.275 (A_ADDR[4])
     - +4.068 (A_MEN)
     - +3.490 (A_DIN[20])
     - +0.191 (A_ADDR[6])
     - +0.150 (A_REN)
     - +0.095 (A_DIN[12])
     - +1.794 (A_DOUT[47])
   * - engine 2
     - 3.0
     - 0.832
     - +0.629 (A_DOUT[24])
     - +4.110 (A_ADDR[0])
     - +3.249 (A_MEN)
     - +2.773 (A_DIN[15])
     - +0.234 (A_ADDR[5])
     - +0.341 (A_WEN)
     - +0.208 (A_DIN[47])
     - +1.469 (A_DOUT[37])
   * - engine 3
     - 2.1
     - -0.002
     - -0.174 (A_DOUT[46])
     - +4.196 (A_ADDR[0])
     - +3.796 (A_MEN)
     - +3.491 (A_DIN[20])
     - +0.196 (A_ADDR[7])
     - +0.204 (A_WEN)
     - +0.097 (A_DIN[12])
     - +1.805 (A_DOUT[8])
   * - engine 3
     - 3.0
     - 0.816
     - +0.635 (A_DOUT[1])
     - +4.087 (A_ADDR[3])
     - +3.149 (A_MEN)
     - +2.773 (A_DIN[15])
     - +0.262 (A_ADDR[5])
     - +0.424 (A_WEN)
     - +0.213 (A_DIN[47])
     - +1.491 (A_DOUT[45])

.. list-table:: ctp_top, sample SRAMs at 6.000 ns, slack in ns (setup and read at slow, hold at fast)
   :header-rows: 1

   * - SRAM
     - Release
     - Lead
     - Read
     - Address setup
     - Control setup
     - Data setup
     - Address hold
     - Control hold
     - Data hold
     - Read hold
   * - sample SRAM 0
     - 2.1
     - 0.142
     - -0.047 (A_DOUT[41])
     - +1.801 (A_ADDR[1])
     - +1.809 (A_MEN)
     - +0.996 (A_DIN[52])
     - +0.144 (A_ADDR[7])
     - +0.146 (A_REN)
     - +0.203 (A_DIN[63])
     - +1.737 (A_DOUT[28])
   * - sample SRAM 0
     - 3.0
     - 0.553
     - +0.440 (A_DOUT[54])
     - +1.390 (A_ADDR[0])
     - +1.512 (A_MEN)
     - +0.807 (A_DIN[23])
     - +0.196 (A_ADDR[7])
     - +0.389 (A_REN)
     - +0.334 (A_DIN[20])
     - +1.556 (A_DOUT[46])
   * - sample SRAM 1
     - 2.1
     - 0.178
     - +0.062 (A_DOUT[60])
     - +2.553 (A_ADDR[5])
     - +0.708 (A_REN)
     - +1.142 (A_DIN[52])
     - +0.152 (A_ADDR[1])
     - +0.332 (A_MEN)
     - +0.168 (A_DIN[60])
     - +1.709 (A_DOUT[53])
   * - sample SRAM 1
     - 3.0
     - 0.601
     - +0.431 (A_DOUT[62])
     - +2.542 (A_ADDR[0])
     - +1.302 (A_MEN)
     - +0.870 (A_DIN[23])
     - +0.131 (A_ADDR[4])
     - +0.252 (A_REN)
     - +0.153 (A_DIN[30])
     - +1.455 (A_DOUT[2])
   * - sample SRAM 2
     - 2.1
     - 0.186
     - +0.043 (A_DOUT[1])
     - +2.900 (A_ADDR[6])
     - +1.809 (A_MEN)
     - +1.185 (A_DIN[22])
     - +0.146 (A_ADDR[0])
     - +0.147 (A_WEN)
     - +0.148 (A_DIN[57])
     - +1.715 (A_DOUT[41])
   * - sample SRAM 2
     - 3.0
     - 0.817
     - +0.498 (A_DOUT[7])
     - +0.159 (A_ADDR[3])
     - +0.133 (A_MEN)
     - +0.681 (A_DIN[31])
     - +0.571 (A_ADDR[5])
     - +0.620 (A_WEN)
     - +0.361 (A_DIN[12])
     - +1.431 (A_DOUT[32])
   * - sample SRAM 3
     - 2.1
     - 0.232
     - +0.003 (A_DOUT[10])
     - +1.646 (A_ADDR[5])
     - +1.406 (A_MEN)
     - +0.705 (A_DIN[22])
     - +0.168 (A_ADDR[4])
     - +0.188 (A_MEN)
     - +0.149 (A_DIN[61])
     - +1.631 (A_DOUT[63])
   * - sample SRAM 3
     - 3.0
     - 0.677
     - +0.413 (A_DOUT[43])
     - +0.974 (A_ADDR[6])
     - +0.341 (A_MEN)
     - +0.681 (A_DIN[31])
     - +0.363 (A_ADDR[4])
     - +0.392 (A_MEN)
     - +0.310 (A_DIN[45])
     - +1.567 (A_DOUT[63])

Every read now meets setup, in the tile by +0.598 ns or more (release 2.1:
down to -0.207 ns) and at the top by +0.413 ns or more (release 2.1: down to
-0.047 ns). The early clocks took 0.1 to 0.8 ns from the setup of the
tile's inputs, which keep +2.773 ns or more, and raised their hold at fast
from +0.095 ns or more to +0.208 ns or more. The read hold fell by 0.1 to
0.3 ns and keeps +1.431 ns or more. Every figure of both levels is met.

``make sram-paths-broken`` runs the script twice on release 3.0's top: once
with the tile's SRAM master named in place of the top's, and once with a
folder for the tile's views that holds none. Both runs exit 1 and leave no
table:

.. code-block:: text

   sram_paths: FAIL no SRAM of RM_IHPSG13_1P_256x48_c2_bm_bist in ctp_top
   sram_paths: FAIL missing /work/main/build/sram_paths/broken/ctp_tile_slow.lib
   sram_paths: failed on both bad cases as it must

A figure that cannot be found (no flop on the read data, no clock arrival,
no path or no finite slack for a class) stops the script in the same way.
That branch was not shown on a layout.

Flat timing
-----------

``make top-flat-timing`` and ``make top-flat-timing-late-scan-en`` ran in the
release 3.0 checkout (commit 114ea9b, THREADS=4) on the sign-off runs'
netlists and parasitics of both levels, the top linked with its four tiles
as netlists and each tile's parasitics read under its instance (run
flat-r30). They took 4.2 and 2.2 minutes. Release 2.1's figures are those
of flat-r21 at 6.666 ns, from the same targets on release 2.1's runs.

.. list-table:: Flat timing, slack in ns
   :header-rows: 1

   * - Check
     - Slow, 2.1
     - Slow, 3.0
     - Fast, 2.1
     - Fast, 3.0
   * - func setup WNS, TNS
     - +0.235, 0
     - +0.134, 0
     - +2.643, 0
     - +1.981, 0
   * - func hold
     - +0.200
     - +0.242
     - +0.049
     - +0.054
   * - func across the tiles' edges, setup and hold
     - +1.272, +0.709
     - +0.869, +0.611
     - +2.806, +0.190
     - +2.248, +0.200
   * - shift setup WNS, TNS
     - +21.067, 0
     - +21.124, 0
     - +22.677, 0
     - +22.681, 0
   * - shift hold
     - +0.200
     - +0.242
     - +0.049
     - +0.054
   * - shift across the tiles' edges, setup and hold
     - +21.306, +0.709
     - +21.569, +0.611
     - +22.840, +0.190
     - +22.948, +0.200
   * - scan_en to the scan mux selects at the shift rate, setup and hold
     - +11.602, +0.303
     - +13.858, +0.449
     - +18.868, +0.062
     - +19.790, +0.147

Both modes pass at both corners, and ``flat: PASS`` closes each corner's
log. The worst setup path is the top's own, from the unpacker's write_first
into sample SRAM 2 (+0.134 ns, as in the top's sign-off run), and the worst
hold runs from the sample bus pin smp_data[28] into the sample port's lane
register (+0.054 ns at fast). The paths across the tiles' edges keep +0.869
ns of setup at slow, 0.40 ns less than at 6.666 ns. scan_en reaches all
30,719 scan mux selects (SCE pins) with 13.9 ns of setup to spare in the
40 ns shift period.

The late scan_en case adds tests/cases/flat/late_scan_en.sdc, which lets
scan_en arrive 39 ns into the shift period. It fails as it must:

.. code-block:: text

   flat: shift slow from scan_en to the scan mux selects (30719 SCE pins) setup -6.406 ns, hold -2.027 ns
   flat: scan_en does not meet the shift period
   flat: FAIL, negative slack in 1 checks at the slow corner
   flat: failed on the late scan_en as it must

The reports are in build/ctp_top/flat and build/ctp_top/flat_late_scan_en
of that checkout's build.

Clock trees
-----------

The tree of each level was read on its routed layout at slow with
scripts/clock_tree.tcl, which walks the tree from clk and sorts its sinks
into registers, SRAM clock pins and tile clock pins. ``make top-clock-tree``
in the release 3.0 checkout (commit 114ea9b) counted each new SRAM clock
buffer as a register, so it gave 10,732 registers from 1.987 ns, the first
being the input of sram_clock_2_buffer. The script now counts these buffers
as tree cells, and its figures below come from that version, run on the
routed top and, with the same variables, on the routed tile, for which no
make target exists. Apart from that fix, it works at tile level as it is,
since the tile's tree cells follow the same names. Release 2.1's tile was read the
same way on its routed layout and its top on the veto ECO's final layout,
whose ECO left the tree as it was. Arrivals and skew are those of the
timing study's method, midway between early and late at the register clock
pins with SRAMs and clock gates left out. For release 3.0 they come from
scripts/timing_study.tcl run on its final layouts with their own
constraints, and in flat timing on its sign-off runs, and for release 2.1
from the run record *Timing study at 6.000 ns*. They equal the sign-off's
clock latency and skew.

.. list-table:: Clock trees at the slow corner
   :header-rows: 1

   * - Figure
     - Tile, 2.1
     - Tile, 3.0
     - Top, 2.1
     - Top, 3.0
   * - Sinks
     - 4,782 registers, 4 SRAMs
     - 4,782 registers, 4 SRAMs
     - 10,728 registers, 4 SRAMs, 4 tile clk pins
     - 10,728 registers, 4 SRAMs, 4 tile clk pins
   * - Tree buffers and inverters
     - 955
     - 917, of them 4 SRAM clock buffers
     - 3,147
     - 3,207, of them 4 SRAM clock buffers
   * - Clock gates
     - 105
     - 105
     - 365
     - 365
   * - Tree cells from clk to a register
     - 7 to 9
     - 9 to 10
     - 15 to 19
     - 15 to 20
   * - Tree cells to an SRAM clock pin
     - 8
     - 4 to 5
     - 16
     - 12 to 15
   * - Tree cells to a tile clk pin
     -
     -
     - 5
     - 6
   * - Register arrival, min, max and mean (ns)
     - 1.562, 1.713, 1.627
     - 1.618, 1.771, 1.694
     - 2.515, 2.859, 2.638
     - 2.544, 2.983, 2.712
   * - Skew (ns)
     - 0.152
     - 0.153
     - 0.344
     - 0.440
   * - Tile clk pins (ns)
     -
     -
     - 0.845 to 0.862
     - 0.874 to 0.938
   * - Flat, each tile's registers, mean (ns)
     -
     -
     - 2.420 to 2.447
     - 2.508 to 2.578
   * - Flat, all 29,856 registers, skew (ns)
     -
     -
     - 0.505
     - 0.551

The tile's tree has 42 fewer buffers than release 2.1's and one more level
to its registers, and its mean arrival rose by 0.067 ns with the same skew.
At the top the mean rose by 0.074 ns and the skew by 0.096 ns. The top's
latest registers are the sample port's accept_data behind u_data_gate,
20 tree cells from clk, and its earliest are cell map entries 17 cells from
clk. The tile clk pins are reached 0.03 to 0.08 ns later than in release
2.1, so in flat timing the tiles' registers are clocked 0.13 to 0.20 ns
before the top's mean, as they were before (about 0.2 ns).

Every SRAM clock pin is now driven by its own buffer from a tap higher up its
branch. The table gives A_CLK against the mean register arrival of its level
(midway arrivals at slow, final layouts), and the lead over the SRAM's read
flops on the balanced leaf and on the final layout (late arrivals, as the
tree step times them). The tree step logs the lead on the balanced leaf
(``sram clock: ... (0.037 on the balanced leaf)``) but not the arrival, and
the leaf cells are removed, so the arrival that A_CLK had on its leaf is not
in the layout. The advance is therefore the final lead less the lead on the
balanced leaf, against the plan's first figure of 0.6 ns ahead of the
balanced tree.

.. list-table:: SRAM clocks at the slow corner, ns
   :header-rows: 1

   * - SRAM
     - A_CLK
     - Ahead of the level's mean register arrival
     - Lead on the balanced leaf (placed tree)
     - Lead, final layout
     - Advance
   * - tile, engine 0
     - 0.853
     - 0.841
     - 0.037
     - 0.872
     - 0.835
   * - tile, engine 1
     - 0.897
     - 0.797
     - 0.018
     - 0.829
     - 0.811
   * - tile, engine 2
     - 0.972
     - 0.722
     - 0.204
     - 0.832
     - 0.628
   * - tile, engine 3
     - 0.974
     - 0.720
     - 0.191
     - 0.816
     - 0.625
   * - top, sample SRAM 0
     - 2.326
     - 0.386
     - 0.181
     - 0.553
     - 0.372
   * - top, sample SRAM 1
     - 2.350
     - 0.362
     - 0.163
     - 0.601
     - 0.438
   * - top, sample SRAM 2
     - 2.150
     - 0.562
     - 0.050
     - 0.817
     - 0.767
   * - top, sample SRAM 3
     - 2.173
     - 0.539
     - 0.106
     - 0.677
     - 0.571

The tile's SRAMs moved 0.63 to 0.84 ns ahead of where the balanced leaf had
them, at least the plan's 0.6 ns, and sit 0.72 to 0.84 ns before the tile's
mean. The top's moved 0.37 to 0.77 ns, since its own lead aims at 0.4 ns.
In flat timing the 16 tile SRAMs keep the same offsets inside every tile:

.. list-table:: Tile SRAM clocks in flat timing at slow, A_CLK and (in brackets) its lead on that tile's mean register arrival, ns
   :header-rows: 1

   * - Engine
     - u_tile_0
     - u_tile_1
     - u_tile_2
     - u_tile_3
   * - 0
     - 1.736 (0.841)
     - 1.737 (0.841)
     - 1.688 (0.841)
     - 1.667 (0.841)
   * - 1
     - 1.780 (0.797)
     - 1.781 (0.797)
     - 1.732 (0.797)
     - 1.711 (0.797)
   * - 2
     - 1.855 (0.722)
     - 1.856 (0.722)
     - 1.807 (0.722)
     - 1.786 (0.722)
   * - 3
     - 1.857 (0.720)
     - 1.858 (0.720)
     - 1.809 (0.720)
     - 1.788 (0.720)

The hub balances the block's clk pin against the mean arrival at the port
registers that *ulexite-ctp integration notes*, section Clock, gives from
release 2.0's top run signoff-r2-top. Release 2.1 kept those figures.
Release 3.0's sign-off runs give the following (mean and skew at the port
registers, as the sign-off's port skew check reads them):

.. list-table:: Clock at the port registers, ns
   :header-rows: 1

   * - Corner
     - Tile, 2.1
     - Tile, 3.0
     - Top, 2.1
     - Top, 3.0
   * - slow_1p08V_125C
     - 1.627, skew 0.053
     - 1.694, skew 0.054
     - 2.637, skew 0.187
     - 2.711, skew 0.246
   * - typ_1p20V_25C
     - 1.005, skew 0.033
     - 1.057, skew 0.040
     - 1.687, skew 0.132
     - 1.756, skew 0.156
   * - fast_1p32V_m40C
     - 0.649, skew 0.020
     - 0.692, skew 0.033
     - 1.141, skew 0.106
     - 1.204, skew 0.094

The top's mean at the port registers is 0.06 to 0.08 ns later at every
corner, and its port skew at slow rose from 0.187 to 0.246 ns (limit 0.5
ns). The latest port register is now a read flop of sample SRAM 2
(u_ingest.g_tile[2].u_sram.read_data[52], 2.957 ns at slow), behind the
capture gate whose branch came out 0.27 ns later after routing (section
SRAM paths), in place of u_out_fifo.fit_valid. The integration notes still give release 2.0's
2.64, 1.69 and 1.14 ns with 0.187, 0.133 and 0.106 ns of skew. The largest
clock slew at typ is 64 ps at the top (release 2.1: 150 ps) and 90 ps in
the tile (102 ps).

Release 2.1 against release 3.0
-------------------------------

Release 2.1's figures at 6.666 ns come from its sign-off runs signoff-r21-tile
and signoff-r21-top (run record *Release 2.1*) and the scan chain log of the
veto ECO. Release 3.0's at 6.000 ns come from the sign-off runs of r30-e in
the release 3.0 checkout and from the flow's reports of the same layouts.
Slack is in operation (func), setup and hold at the corner named. Cells are
the sign-off's logic cells, without buffers, ties, fill and taps.
Utilization is that of the logic rows after placement, and the clock figures
are the mean register arrival and skew at slow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, 2.1 (6.666 ns)
     - Tile, 3.0 (6.000 ns)
     - Top, 2.1 (6.666 ns)
     - Top, 3.0 (6.000 ns)
   * - Setup WNS at slow (ns)
     - +0.340
     - +0.380
     - +0.235
     - +0.134
   * - Setup WNS at fast (ns)
     - +1.952
     - +1.019
     - +2.572
     - +1.926
   * - TNS at slow and fast (ns)
     - 0
     - 0
     - 0
     - 0
   * - Hold at slow (ns)
     - +0.274
     - +0.322
     - +0.200
     - +0.293
   * - Hold at fast (ns)
     - +0.091
     - +0.105
     - +0.082
     - +0.104
   * - Flat timing, setup at slow and hold at fast (ns)
     -
     -
     - +0.235, +0.049
     - +0.134, +0.054
   * - Logic cells
     - 25,662
     - 25,378
     - 36,905 (139,553 with the tiles)
     - 37,570 (139,082 with the tiles)
   * - Placed cells
     - 30,960
     - 30,716
     - 53,690
     - 55,502
   * - Flops
     - 4,782
     - 4,782
     - 10,728
     - 10,728
   * - Utilization of the logic rows
     - 71.8%
     - 71.7%
     - 57.3%
     - 57.6%
   * - Clock insertion delay, mean (ns)
     - 1.627
     - 1.694
     - 2.637
     - 2.711
   * - Clock skew (ns)
     - 0.152
     - 0.153
     - 0.344
     - 0.439
   * - Workload power (mW)
     - 13.04
     - 14.90
     - 69.52
     - 78.89
   * - Longest scan chain (flops)
     - 1,196
     - 1,196
     - 1,869
     - 1,866
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS

At 6.000 ns, 0.666 ns less than release 2.1 had, the tile gained 0.040 ns of
setup at slow and the top gave up 0.101 ns. Setup at fast fell by 0.93 and
0.65 ns, and hold rose at both corners. Synthesis for 6.000 ns gave the tile
284 fewer logic cells and the top 665 more, and the flops are unchanged.
Section Clock trees above explains the clock figures, and the run record
*Workload power*, section Release 3.0, the power. The top's longest chain is
3 flops shorter, since the chains of both levels are now balanced.

Sign-off
--------

The first whole sign-off runs of r30-e's layouts, in the build folder of the
checkouts above, failed only the record check, which compared their figures
with those recorded for release 2.1 (period, power and the tile's setup), and
the top's levels check, which reads the tile's verdict. Every other check of
both runs passed, goals included. ``make signoff SIGNOFF_FLAGS=--record`` on
a fresh clone of commit 7fb36a8 then rebuilt both levels with the same DEFs
(6a280de1... and e4a48a09...), ran the sign-off command on each, wrote their
figures to runs/signoff.csv, and ran every project check and bad case and the
hand-off checks, in 70.5 minutes beside a CI run. These are the runs
signoff-r30-tile and signoff-r30-top.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Power (mW)
     - IR drop
   * - ctp_tile
     - SIGNOFF PASS, 28 passed
     - +0.380
     - +0.105
     - 14.90
     - 0.049%
   * - ctp_top
     - SIGNOFF PASS, 29 passed, levels included
     - +0.134
     - +0.104
     - 78.89
     - 0.534%

The lock check was not applicable in that clone, which had no locked files
beside it. The release runs, in a clone beside them, are in the run record
*Release 3.0*. The mutants checks left release 2.0's survivors and no other
(tile 90, 91 and 102, top 24, 29 and 90). In the same ``make signoff`` every
project check passed: the floorplan, scan and spare check of both levels,
TopMetal2, scan shift through every chain of both levels, the four-state run,
the summary latency on the final netlists (5 cycles), flat timing at slow
and fast in both modes (flat-r30), equivalence of both final netlists with
the RTL, the unit testbenches and mutant proofs, the scan order cases and
the hand-off SDC check (within 1.3 ps of the sign-off runs). Each bad case
failed as it must.

No attempt fell short of 6.000 ns once the constraints named it, so no item
stands in signoff/pending.

Not checked here: glitch power, which the sign-off's activity leaves out,
and the SRAM leads against a window after routing, which the flow prints but
does not hold (design review row T2).
