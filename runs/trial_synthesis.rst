Trial synthesis
===============

The first synthesis of each level ran on the complete RTL at 4 engines per
tile, with the slow Liberty, the technology LEF, registers kept and the
functional constraints (runs syn-tile-1 and syn-top-1, commit 69eae58). The
top was synthesized with ctp_tile as a black box.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Without buffers and ties
     - Flops
     - Clock gates
     - Cell area (um2)
     - SRAM area (um2)
   * - ctp_tile
     - 26,243
     - 25,804
     - 4,714
     - 41
     - 437,426
     - 283,400
   * - ctp_top
     - 38,219
     - 37,324
     - 10,464
     - 305
     - 778,241
     - 372,722

Four tiles and the top come to 143,191 cells against the planned 134,000.
At 2 engines per tile the tiles would hold about half their logic, for about
90,000 cells in all, and the frame would stretch to 1,024 cycles, which
delivers 125 fits per 1,000 cycles against the 250 that the sustained workload
must show. ENGINES_PER_TILE therefore stays at 4, which is nearer the planned
size and the only setting that meets the throughput goal.

The top is 8,000 cells over its estimate. The cell map holds 12,128 cells
(4,864 entry flops with their hit logic) and the cluster network 14,814,
because the network sums 32 sectors of 18-bit energies and compares 32 sums
within five cycles. The die stays at 3308.16 x 1999.62 um (6.62 mm2), under the
7 mm2 bound, and the spine's logic region places at 59.5% (see the top
placement record).
