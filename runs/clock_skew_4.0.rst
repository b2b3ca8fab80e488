Clock skew of the top
=====================

The top's tree is built on the placed design and balanced on the placement
estimate of its wires. Its registers then lie within 0.17 ns of each other,
and routing widens that to 0.44 ns (release 3.0, midway arrivals at the slow
corner, as the sign-off takes them). This record finds what sets that skew
and narrows it in the tree step. Every run rebuilt the top from synthesis
with ``make top`` at 4 threads on the tile of the same commit, in a build
folder of its own under ``build/skew/``, and each change was judged on the
placed tree and on the route step's global routes before the routed layout
was read.

Reading the tree
----------------

``make top-clock-tree`` now ends with the skew of the registers and tiles on
midway arrivals, each tile clock pin counted with the insertion delay of the
tile's timing view (its latest register), the same span with the SRAM clock
pins, the earliest and latest sink with their branches from the cell where
they part, each SRAM clock pin with its lead over its read flops and its tap,
the clock gate groups that hold the earliest and latest registers, and the
tree nets whose routes run furthest beyond the span of their pins. The
script also reads a placed tree or its global routes (``TREE_SPEF`` set to
``placement`` or ``global_routing``). Its register skew on the routed layout
is within 1 ps of the sign-off's clock check on the final one (0.440 against
0.439 ns for release 3.0, 0.465 against 0.466 ns now). On release 3.0's
routed top it gives:

.. code-block:: text

   registers: 10728, 2.543 to 2.983 (mean 2.711), skew 0.440
   tile u_tile_3/clk: 0.873 at the pin + 1.713 insertion delay of its view = 2.586, -0.125 from the register mean
   tile u_tile_1/clk: 0.933 at the pin + 1.723 insertion delay of its view = 2.656, -0.054 from the register mean
   registers and tiles: 2.543 to 2.983, skew 0.440
   with the SRAM clock pins and their leads: 2.151 to 2.983, skew 0.832
   earliest: 2.543 register u_cell_map.g_bank\[1\].g_ring\[3\].g_cell\[6\].value\[12\]$_DFF_P_/CLK
   latest: 2.983 register u_ingest.u_port.accept_data\[15\]$_DFF_P_/CLK
   the branches part below clkbuf_2_0_0_clk sg13g2_inv_4 (2060, 1383) 0.533
   2.847 to 2.983 (mean +0.240) 138 registers about (1787, 1243) u_ingest.u_port.u_data_gate.u_cell
   2.847 to 2.967 (mean +0.195) 256 registers about (1419, 1728) u_ingest.u_unpacker.g_slot\[0\].u_gate.u_cell
   2.546 to 2.664 (mean -0.098) 724 registers about (1594, 542) u_cluster_net.u_stage1_gate.u_cell
   1592 um over 626 um, level 12, clkbuf_leaf_31_clk, 222 registers at +0.211 from the mean
   1128 um over 749 um, level 6, clkbuf_6_2_0_clk, 2606 registers at +0.162 from the mean

Cause
-----

The SRAM leads do not set the skew. The SRAM clock pins lie 0.36 to 0.56 ns
ahead of the register mean, as intended, and the span of registers and tiles
alone is the register skew, since the tiles' latest registers land 0.05 to
0.13 ns before the mean, inside it.

The tree sets it. At level 3 it splits into a branch of 8,122 registers over
the south and middle of the spine and one of 2,606 registers in and beside
the SRAM stack (the unpacker, the sample port, the feeders, the SRAM capture
flops). The builder balanced the two on the placement estimate, with a weak
sg13g2_inv_2 at level 5 of the stack's branch. Routing made every register
of that branch late:

.. list-table:: Mean midway arrival of each branch against the register mean, release 3.0, ns
   :header-rows: 1

   * - Branch
     - Placed tree
     - Global routes
     - Routed
   * - clkbuf_3_0_0_clk, south and middle, 8,122 registers
     - -0.003
     - -0.039
     - -0.052
   * - clkbuf_3_1_0_clk, SRAM stack, 2,606 registers
     - +0.009
     - +0.121
     - +0.162 (+0.062 to +0.272)

The estimate takes each wire straight. The SRAMs block Metal1 to Metal4
over their 785 um width, and with them both vertical routing layers, so a
tree net with pins in two valleys of the stack is routed out to a corridor
and back (clkbuf_leaf_31_clk: 1,592 um for pins 626 um apart), and the
corridors and valleys are crowded. The latest registers are the gated
branches in the stack, with six levels of inverters below their gates. The
earliest are cell map, configuration and cluster network registers at the
south end, whose groups lie 0.10 to 0.17 ns before the mean.

Fix
---

The tree step now times its tree on trial global routes, after repair and
before legalization. Starting from the highest cell on the branch of the
latest register, a buffer or inverter whose registers come after the mean on
average is made one size larger, and the size is kept only where the late
register skew on the global routes falls by more than 2 ps. Branches that
reach a tile clock pin are left as built, so the tiles keep the balance that
their insertion delay gives. On release 3.0's placement the step logs:

.. code-block:: text

   cts: late register skew 0.376 ns on trial global routes
   cts: clkbuf_5_1_0_clk from sg13g2_inv_2 to sg13g2_inv_4, late register skew 0.376 to 0.286 ns
   cts: clkbuf_5_1_0_clk from sg13g2_inv_4 to sg13g2_inv_8, late register skew 0.286 to 0.261 ns
   cts: clkbuf_8_3_0_clk from sg13g2_buf_8 to sg13g2_buf_16, late register skew 0.261 to 0.243 ns
   cts: 8 tree cells made larger, late register skew 0.211 ns on trial global routes

The route step routes afresh from the placement: a trial route left in the
tree step's layout gave the route step the same global routes, byte for
byte. The trial comes after the tree step's timing repair, because repair in
a session that held global routes of the clock ended 0.19 ns worse on the
placed tree (-0.180 against +0.007 ns) and 0.08 ns worse after the ECO stage.
On the placement estimate the balanced tree now looks skewed the other way,
with the stack's branch early, so the tree step's own timing report is no
guide to the routed skew.

Other ideas were judged on the same placed tree and global routes:

* The tiles' insertion delay. It does not set the full block's skew, since
  the tiles' latest registers lie inside the registers' span. On the
  two-engine top the earliest tile sets the early end, by 3 to 8 ps.
* Feeding late gates one level higher (``TOP_CTS_LIFT``). The variant took a
  mean of minus infinity from the 34 spare flops, whose clock is tied, and
  lifted gates across inverters onto the clock's other edge. With both
  mended it still moved 555 gates over three rounds and spread the
  registers over 1.71 ns on the placed tree and 1.86 ns on the global routes,
  so the flow leaves it off.
* A tighter skew bound or smaller clusters, which the run record *Closure:
  flow timing against sign-off, the ECO stage and the top's clock tree*,
  section The top's clock tree, found no better.

Before and after
----------------

The change leaves placement as it was, so each pair of columns shares one
placed design: release 3.0's (commit 1039918, whose top repeats run r30-e)
and the current one (commit 2ac3327, whose layout scripts are those of
commit d70ac0c). Figures are at slow unless named, setup at slow and hold at
fast, in ns. Port register latency and skew are the sign-off's clock check
(``signoff run --only clocks``) on the final layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.0, balanced
     - Current
     - Current, balanced
   * - Register skew, placed tree
     - 0.168
     - 0.241
     - 0.159
     - 0.203
   * - Register skew, global routes
     - 0.358
     - 0.221
     - 0.295
     - 0.182
   * - Register skew, routed
     - 0.440
     - 0.263
     - 0.465
     - 0.350
   * - Mean register arrival, routed
     - 2.711
     - 2.672
     - 2.473
     - 2.468
   * - Port register latency, slow, typical, fast
     - 2.71, 1.76, 1.20
     - 2.67, 1.73, 1.19
     - 2.47, 1.60, 1.10
     - 2.47, 1.60, 1.10
   * - Port register skew, slow, typical, fast
     - 0.246, 0.156, 0.094
     - 0.109, 0.074, 0.047
     - 0.229, 0.157, 0.108
     - 0.183, 0.135, 0.103
   * - Setup, routed and after the ECO stage
     - -0.179, +0.134
     - -0.072, +0.182
     - +0.150, +0.146
     - +0.154, +0.152
   * - Hold, after the ECO stage
     - +0.102
     - +0.106
     - +0.094
     - +0.097
   * - Largest clock slew, typical
     - 64 ps
     - 65 ps
     - 67 ps
     - 67 ps
   * - Tree cells made larger
     -
     - 8
     -
     - 8

The current top's ECO stage holds the routed SRAM leads to their window. With
the balanced tree every lead came out inside it (0.504 to 0.682 ns) and no
SRAM clock buffer moved, where before the change SRAM 3's buffer moved from
a lead of 0.463 ns. On the current top the latest registers are still those
of the unpacker's slot gates (+0.156 ns), whose branches run through the
valley between SRAM 1 and SRAM 0 and which the global routes show at
+0.065 ns. What detailed routing adds over the global routes in the valleys
is the rest of the skew.

The same commit's two-engine derivative was built both ways as well. Its
tree step made one cell larger, and its routed register skew went from 0.313
to 0.309 ns, while that of registers and tiles stayed at 0.316 and 0.317 ns,
set at the early end by the clk pin of u_tile_2. Setup after the ECO stage
fell from +0.103 to +0.078 ns on the same path, from the record merge into
the cell map. Its launch and capture clocks lie within 0.02 ns of each other
in the two runs, and its data path came out 0.027 ns longer after a
different repair. Hold stayed at +0.102 ns.

What was not checked
--------------------

* Only the sign-off's clock check ran on these layouts. Slack, electrical
  rules, DRC, LVS, flat timing, power and the rest of the sign-off were not
  run, and the integration notes still give release 3.0's port figures.
* The ECO stage's slack moves by tens of picoseconds with small changes. One
  run of the same resized tree, whose trial routes were cleared before
  legalization, placed 31 cells differently and ended at +0.106 ns in
  place of +0.182 ns on release 3.0's placement. Each configuration above
  was run once, with no sweep of seeds or settings.
* The sign-off's clock check was not run on the derivative's top.
* The tile's tree was not changed or read again.
