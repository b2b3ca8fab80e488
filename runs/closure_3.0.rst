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
