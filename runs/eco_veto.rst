Veto ECO
========

Release 2.1 wires the quiet condition of the veto (VETO_QUIET) into release
2.0's final top from its spare cells, in the metal and via layers below Metal5
only. The plan, its spares, nets and budgets are in *ulexite-ctp
specification*, section Release 2.1: veto ECO, and its review in *ulexite-ctp
design review*, section Veto ECO. ``make top-veto`` runs it on release 2.0's
top as the flow rebuilds it from commit b0f9f86, whose final DEF is checked
against the released SHA-256 (8400318d...) before the ECO starts. The tile is
release 2.0's, built by main's unchanged scripts (DEF SHA-256 9816d404...).

Start and method
----------------

The ECO's first step joins the spares on release 2.0's database and clears
the wires of every changed net. The router then routes those nets alone, in a
session read from the patched DEF, where every other wire within 40 um of
their cells is held as special wiring of its own net and the rest of the die
is blocked on Metal2 to Metal4. The routes are spliced into the patched DEF
net by net, and the last step reads the result, checks it and writes the
final database, DEF and netlist. Every line of the DEF outside the changed
nets' entries stays as release 2.0 wrote it: a comparison of the two DEFs on
eco-veto-2 found the components, special nets and all other nets equal, and
the sign-off's frozen check holds the same on every run below. The whole
stage takes under a minute.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - eco-veto-1
     - first wiring: 6 spare flops (shadow, two bank copies, stages 1 to 3)
       and 14 gates, 91 nets
     - frozen failed on the 6 new clock sinks (not yet listed), electrical
       on 3 nets at 9 loads against the fanout limit of 8; equivalence
       inconclusive at the stage 4 veto register
   * - eco-veto-2
     - count above 2 with bits 1 and 0, condition from stage 1 alone (4
       flops, 18 gates), taps below the fanout limit, new sinks listed
     - equivalence proved (the equivalence checker and the sign-off's equiv and rtl); every
       layout, timing and deck check passed (signoff_dev top_b: setup +0.235
       ns at slow, hold +0.082 ns at fast, 69.52 mW)
   * - eco-veto-3
     - new flops spread over the chains with fewest flops, across clock
       leaves
     - chains 670 or 671 top flops, but 0.001 ns of hold on the scan path
       into the bank 1 copy; not kept
   * - eco-veto-4
     - each new flop ahead of a flop on its own leaf, tie-highs with a load
       to spare
     - the layout signed off below

The first netlist compared only count bits 6 to 2 against 2, so a count of 3
was vetoed with VETO_QUIET set. The equivalence checker found no pairing for the veto
register's input and named the count gates as the suspects; the RTL was
right, and the fix added an a21oi and an inverter for bits 1 and 0. The
testbench's veto run checks a count of 3 with the condition set, and the
sign-off runs it on the final netlist as an extra bench.

Release 2.0's routed wires pass over some spares' pins, which had no nets
then. The first route found no access to two of them (DRT-0073), so every net
with a Metal1, Metal2 or Via1 shape within 0.5 um of a used spare's pin is
routed again too (16 nets), and spares whose pins were covered by nets on
Metal5 were exchanged for others. Three nets of the first choice ran on
Metal5 and so could not be routed again below it: the register read value of
bit 1, run's clock leaf and the word's data bit 1. The read-back now ORs
into the answer register's input, the shadow takes another clock leaf, and
its data is the word bit from the pin register through a hold buffer's copy.
The held wires first lacked the router's patches beside pins, which left 14
router violations after the splice; they are read from the DEF now, and the
final layout has none.

eco-veto-4
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (signoff-r2-top)
     - Release 2.1 (signoff-r21-top)
   * - Spares taken
     - none
     - 22: 4 sdfrbpq, 6 inv, 4 nor2, 3 nand2, 2 a21oi, 1 o21ai and 2 mux2
   * - Nets routed
     - n/a
     - 82: 22 new, 44 that the change joins, 16 near the used spares' pins
   * - Cells added, removed, resized, moved
     - n/a
     - 0, 0, 0, 0
   * - Masks changed
     - n/a
     - 7: Metal1 to Metal4 and Via1 to Via3 (Metal1 by the enclosures of
       the new Via1 cuts only); Via4 and above unchanged
   * - Setup, slow
     - +0.600 ns
     - +0.235 ns
   * - Hold, fast
     - +0.103 ns
     - +0.082 ns
   * - Workload power (tiles at 13.04 mW)
     - 69.50 mW
     - 69.52 mW
   * - Top chain segments
     - 670 to 671 flops, longest chain 1,867 cycles
     - 670 to 673 flops, longest chain 1,869 cycles

The worst setup path is now the read-back of CONTROL: from the core reset
through the register read value of bit 1, the new a21oi and inverter, to the
answer register's input, +0.235 ns at slow, where release 2.0's worst top path
kept +0.600 ns. The worst hold path runs into stage 1 of the network
(snapshot_frame to stage1_frame, +0.082 ns at fast, against +0.103 ns): the
stage 1 copy of the condition lengthened its clock leaf from 81 to 596 um of
wire, so the leaf's registers see the clock later. Flat timing of both levels
(flat-r21) gave +0.235 ns setup at slow and +0.049 ns hold at fast, as in
release 2.0 for hold. Static IR drop stayed at 0.378%, the clock skew at
0.344 ns and the latency at 2.637 ns at slow, and the port skew is 0.187 ns.
DRC, with the kit's extra rules, and LVS are clean. The sign-off counts 81
rerouted nets, one fewer than the stage routed: one of the nets beside a used
spare's pins (``_01288_``) came out of the router on its old route.

The project's checks on this layout all passed in ``make signoff``: the
floorplan, scan and spare check on the ECO's final DEF (22 used spares
counted as logic, 350 free, no used input on a tie, chain lengths as the
ECO's chain log gives them), the scan shift through all 16 chains of 1,864 to
1,869 flops, the four-state run, the summary latency of 5 cycles on the
final netlists, equivalence of the final netlist with the RTL, no TopMetal2
shape, the hand-off SDC check, and release 2.0's testbench on the RTL and on
the final netlists, which failed only where its config run reads CONTROL bit
1 back (25 printed failures, all on that bit).

What was not run or not met
---------------------------

The veto run is an extra bench of the top's sign-off, because a design's
bench list holds twelve runs and release 2.0's twelve stay. It counts in the
top's coverage and mutants and runs in the netlist simulations of ``make
signoff``, but a release judges the twelve listed runs alone. No mutant of
the three draws fell on the new lines (*VETO_QUIET testbench* record).
