Tile clock tree, routing and sign-off
=====================================

The tile was carried from placement through the clock tree, timing repair at
slow_1p08V_125C and fast_1p32V_m40C, global and detailed routing, fill and
GDS. Flow figures are on the flow's own extraction, sign-off figures on the
sign-off command's. Hold repair runs with scan_en free, so that shift paths
are repaired too, and the SRAM clock pins carry 0.1 ns of hold uncertainty in
the flow session.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - Hold slow / fast (ns)
     - Router DRC
     - Cell area (um2)
     - Result
   * - route-1
     - detailed route and fill
     - +0.398
     - +0.154 / +0.040
     - 0
     - 554,577
     - electrical failed on 38 unbuffered ports
   * - route-2
     - ports buffered at placement
     - +0.411
     - +0.268 / +0.076
     - 0
     - 554,746
     - timing and layout groups pass
   * - route-3
     - tree buffers 400 um apart
     - +0.263
     - +0.226 / +0.052
     - 0
     - 548,582
     - whole sign-off: structure and record failed
   * - route-5
     - tile reshaped to 1067.52 x 1028.16 um
     - +0.330
     - +0.246 / +0.068
     - 0
     - 548,493
     - whole sign-off: OPEN, record only

Ports
-----

The first timing and layout run failed one item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 38 ports meet logic with no buffer or pad between: cfg_data[0], ...

The tile's ports are now buffered after the scan stitch (128 input and 68
output buffers). The 16 unread window bits and the constant bit 63 of
rec_data get none.

Clock tree
----------

With buffers 200 um apart the tree had 13 to 14 levels and 2.0 to 2.1 ns of
insertion at slow. At 400 um it has 9 to 12 levels and 1.3 to 1.4 ns, for
6,000 um2 less area, so the top has 0.7 ns less latency to match. The routed
slack fell from +0.411 to +0.263 ns because the SRAM capture flop of engine 1
is clocked 0.24 ns after the multiplier flop that it feeds. A Metal2 layer
adjustment of 0.60 in place of 0.65 for global routing then cleared 36 gcell
edges over the adjusted capacity in the upper engine valley and gave
+0.363 ns.

Scan enable in repair
---------------------

With scan_en free in the repair session, setup repair started at -3.2 ns on
the scan mux selects, because scan_en carries the 4.0 ns input budget into
4,800 SCE pins, and built an inverter tree 11 levels deep. The sign-off
constraints hold scan_en by case analysis in both modes (0 in func, 1 in
shift), so that path is never timed with scan_en switching. The repair
session alone therefore drops the setup check from scan_en and keeps its hold
check. No sign-off constraint carries this exception.

Because a tester changes scan_en at the shift rate, flat timing (make
top-flat-timing) times scan_en itself in shift mode with its case analysis
removed. Its paths to the 30,061 scan mux selects of the top and the four
tiles meet the 40 ns period with 15.338 ns to spare at the slow corner and
hold with 0.162 ns at the fast corner (run flat-1). With scan_en arriving 39 ns
into the period (make top-flat-timing-late-scan-en) the check fails at
-5.515 ns, as it must.

Structure
---------

The first whole sign-off run failed two structure items, both by design:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail constant_output: rec_data[63]
           fail unread_input: win_data[12], win_data[13], win_data[14], win_data[15], win_data[28] and 11 more

Both record types hold 0 in bit 63, and each window lane carries a 12-bit
sample in bits 11:0. Both are listed under [[allow]] in the tile's sign-off
configuration with these reasons.

Reshape
-------

The tile was reshaped from 1107.84 x 990.36 um to 1067.52 x 1028.16 um (270
rows, the width sized at 68% of the logic rows), so that the die comes near
1.6:1 with the spine that the top's routing needs (see the top's record).
Placed slack went from -0.066 to +0.078 ns and routed slack to +0.330 ns.

Sign-off
--------

The whole run on route-5 (18 minutes) gave:

.. code-block:: text

   SIGNOFF OPEN ctp_tile (not signed off): 28 passed; open: record; not applicable: frozen, rebuilt, levels, goals, faults

with setup +0.220 ns at slow, hold +0.034 ns at fast (win_data[41] into its
port register), clock latency 1.21 ns at slow and 0.52 ns at fast, skew
0.148 ns, port skew 0.090 ns, clock slew 62 ps, IR drop 0.05%, 22.7 mW, DRC and
LVS clean. The open item is the record of the run's figures, which a run with
--record writes. The SRAM figures rest on the kit's SRAM Liberty models, whose
fast corner is characterized at -55 C.

The run was repeated as signoff-3 with --record on a rebuild at 8 threads,
which gave the same layout (30,891 cells, 548,493 um2) and the same figures.
It wrote the tile's rows of runs/signoff.csv, and its one failure was the
pending row of the record, which then had nothing under it and was removed.
The next whole run, signoff-4, compared its figures with that record and
gave:

.. code-block:: text

   SIGNOFF PASS ctp_tile: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The excerpt of its report is in signoff_ctp_tile.txt.

The scan shift simulation (make tile-scan-sim) runs in the team's simulator
with the kit's cell models and no timing checks. It shifts a different random
pattern into each of the four chains (1,196, 1,196, 1,196 and 1,193 flops) for
twice the longest chain plus 64 cycles at 25 MHz, and compares every bit that
comes out after the chain's length. A copy with one scan input tied low
(make tile-scan-sim-broken) failed on chain 0 with 638 of 1,261 bits wrong.
