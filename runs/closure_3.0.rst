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
