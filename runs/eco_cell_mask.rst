Cell mask ECO
=============

Release 1.1 adds the cell mask registers CELL_MASK_0 to CELL_MASK_2 to the top
as an ECO on release 1.0's final layout (*ulexite-ctp specification*, section
Release 1.1: cell mask ECO). The tile and its layout are not touched, and the
ECO's GDS merges release 1.0's tile. ``make top-eco-cell-mask`` rebuilds it:
it starts from build/ctp_top/final.odb as the frozen scripts build it, and its
stages save a database each (inserted, repaired, eco, final).

Review
------

Before the RTL was written the plan was reviewed against the requirements
and release 1.0's RTL, by working concrete cases through it. The nine findings,
one high, six medium and two low, are rows M1 to M9 of *ulexite-ctp design
review*, each with its fix and its test. The cases that the review worked
through and found correct (writes at each edge of the copy, read-back
against an outstanding read, resets, ring masks) became cases of the
patched testbench's run +test=mask.

How the change's cells were derived
-----------------------------------

No tool computes a functional patch, so the change was made small enough to
write down. Its logic is the patched RTL's own ctp_cell_mask (three shadow
registers, the active copy, four clock gates and the mask select), which
``make eco-cell-mask-join`` synthesizes with the project's synthesis script
inside ctp_cell_mask_join (eco/cell_mask/join). That module re-derives the
unit's inputs from release 1.0's registers, which are the only named nets of
the frozen netlist: the write decode from the port's pin registers, the first
record from the record register and the bank counts, and the read-back
select. Its 1,097 cells keep the register names of the patched RTL's
synthesis, with the instance path u_cell_map.u_cell_mask added.

The ECO script (flow/top/eco_cell_mask.tcl) then joins it to the frozen
netlist with 52 gates of its own:

- the mask is ORed into the two roots of the map's hit bit (both carry the
  inverted hit), ahead of the buffer trees that carry it to the 256 bank
  entries. Sixteen of the eighteen energy bits take that hit through their
  AND gate and are masked with it, and the other two (bits 4 and 15, which
  take a copy of the hit from before the roots) get an AND gate each;
- the read-back is ORed into the data inputs of the 48 answer register bits,
  which hold 0 for the addresses 0x0B to 0x0D in release 1.0.

Equivalence proves the result against the synthesis of the whole patched RTL
(the sign-off's equiv check) and against the patched RTL (its rtl check, and
``make eco-cell-mask-equiv``).

Cells added and nets routed again
---------------------------------

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Why
   * - Change's synthesis
     - 1,097
     - 256 scan flops, 4 clock gates, mask select, decode, read-back select
   * - Join gates
     - 52
     - 4 at the entry data roots, 48 at the answer register
   * - Clock buffers
     - 42
     - one strong buffer at each new gate and the leaves below it, at most 8
       loads each
   * - Tie cells
     - 32
     - the new flops' unused reset pins, 8 to a tie
   * - Tap buffers
     - 89
     - a buffer beside each frozen register whose new loads lie over 60 um
       away, so that its release 1.0 net stays short
   * - Design repair of the new nets
     - 77
     - fanout, slew and capacitance of the new nets only
   * - Timing repair, two rounds
     - 745
     - setup buffers on the mask select and read-back paths, and hold buffers
       on the shift paths and the new flops' inputs
   * - All
     - 2,137
     - the sign-off's cells_added; no release 1.0 cell moved, was resized or
       was removed

The four new clock gates hang on clknet_leaf_44_clk, a leaf at depth 9 of the
tree with room for them, so that the gate and two buffer levels bring the new
flops' clock arrival near the mean of the flops around them. The scan_en pins
of the new flops and gates take a new buffer on the nearest scan_en net with
room. Each of the 16 chains takes 16 new flops behind release 1.0 flops of
that chain, the nearest first.

The insert step routed 1,637 nets: the new ones and 245 release 1.0 nets
whose pins it altered (listed in build/eco_cell_mask/reports/
insert_altered_nets.txt): the 4 entry roots, the 48 answer register inputs,
the taps on the frozen registers, the clock leaf, the scan_en net and the 16
chain joints. The two repair rounds routed 1,365 nets again. The sign-off
counts 3,234 nets rerouted against release 1.0 (nets_rerouted).

How it closed
-------------

Each run below is ``make top-eco-cell-mask`` with the script as it then
stood. Timing is the ECO stage's own, at slow in func mode, on parasitics
extracted as the sign-off extracts them, after the insert step and at the end.

.. list-table::
   :header-rows: 1

   * - Run
     - After insertion (ns)
     - Final (ns)
     - Cells added
   * - eco-mask-1
     - -2.738
     - -0.683, stopped
     - 2,645 in the first repair alone, 582 start cells moved
   * - eco-mask-2
     - -0.862
     - -0.484
     - 2,351
   * - eco-mask-3
     - -0.898
     - -0.137
     - 2,103
   * - eco-mask-4
     - -0.898
     - +0.050
     - 2,107
   * - eco-mask-5
     - -0.980
     - +0.096
     - 2,137

eco-mask-1 placed the new cells where their connections pulled them and let
the legalizer find room. The worst path ran from a shadow flop through the
mask select to the bank entries at -2.738 ns. Two causes stood in it. The
shadow gate hung on a leaf 13 cells deep (2.19 ns of latency) and drove its
buffers over long wires, 1.39 ns with a slew of 1.67 ns, so the new flops saw
the clock 2 ns after the flops around them. And the cell map's region was
full (bins of 100 um at 84 to 96% of cells), so the legalizer spread the
select over 371 um. The first repair then resized 1,659 start cells and moved
582 of them, and the run was stopped.

eco-mask-2 sets each gate at the centre of its flops, hangs it on the
shallowest leaf with room within 300 um (depth 9, about 1.4 ns) behind one
strong buffer, gives every new cell the nearest 20 um bin with room to its
target, the mask select and the read-back select first, and keeps every start
cell and every start net that the change did not touch out of the repair.
The worst path then ran from the record register's cell field
(u_record_merge.merged_data[58]), whose flop drove a new load 300 um away
with 1.0 ns of delay, and through two join gates in series, the hit's OR and
an energy bit's AND.

eco-mask-3 drives far new loads of a frozen register through a buffer beside
it, and applies the mask at the hit's roots only, since 16 of the 18 energy
roots AND the data with that hit. It left -0.137 ns, on paths whose buffers
the repair had sized on estimated wires. eco-mask-4 adds a second repair round
on the repaired layout's own parasitics, which closed them.

eco-mask-5 is the layout of release 1.1. Three faults found by the sign-off
and the project's checks were mended on the way to it:

- signoff-mask-1 failed parasitics on 763 nets and could not run power and
  ir, because the new cells' names held bare brackets where the database
  holds release 1.0's escaped, so the SPEF named cells that the netlist did
  not have. The script now stores new names escaped.
- The frozen check found 25 start cells moved by one site, pushed aside by
  hold buffers of the repair. The repair now locks every start cell.
- The floorplan check failed the chain balance (top segments of 654 to 803
  flops, 18.6% apart), because every new flop had joined the chain of its
  nearest release 1.0 flop. Each chain now takes 16 new flops, the closest
  pairs first, and the segments hold 670 or 671.

The ECO stage's table of eco-mask-5 (``make top-eco-cell-mask``), before and
after its two repair rounds:

.. code-block:: text

   mode   corner  WNS before  WNS after  TNS before  TNS after  hold before  hold after
   func   slow       -0.9798     0.0956  -1216.7795     0.0000       0.0778      0.2859
   func   typ         1.8907     1.8924      0.0000     0.0000       0.0259      0.1588
   func   fast        2.5345     2.5339      0.0000     0.0000      -0.0044      0.0765
   shift  slow       20.7445    20.7453      0.0000     0.0000       0.0779      0.2860
   shift  typ        21.9247    21.9264      0.0000     0.0000       0.0258      0.1588
   shift  fast       22.5685    22.5679      0.0000     0.0000      -0.0044      0.0765
   cells added 745, resized 184, removed 0; nets routed again 1365; router violations 0, antenna violations 0

The resized cells are the change's own. Against release 1.0's final top
(eco-top-1: +0.321 ns setup at slow, +0.083 ns hold at fast), the ECO's top
loses 0.225 ns of setup on the map-write path through the mask select and
keeps its hold.

Function
--------

The patched testbench adds run +test=mask, a twelfth run of 5,048 cycles
(0.2 s in Verilator; all twelve take 5.3 s). It covers every case of the
review and of the change's list: writes presented 8 cycles before the copy
(used), in the copy's cycle (not used) and between them (the bench accepts
only a whole prefix of the writes, with one whole threshold set), a masked
cell splitting a cluster across columns 15 and 0, a masked cell clearing a
back-to-back pair, a mask read rejected behind an outstanding read (ERR_READ,
the first read still answered once), write then read, all three registers
written with all ones (bits 47:32 of CELL_MASK_2 read 0), all 16 cells of
ring 7 masked in one frame and cleared in the next, at least 20 records of
masked cells compared unchanged on the fit stream, a reset in mid-frame with
every mask set, accesses in the first accepting cycle after each reset, and
the masks at 0 after each reset. The mask run fails on release 1.0's RTL with
25 check failures.

The sign-off's function checks on the patched design (signoff-mask-3): every
run of the bench passes on the RTL and on the synthesized and final netlists,
coverage is 100% of lines and branches, and the mutants check catches 29 of
30 and 19 of 20. Its two survivors are release 1.0's, and the patched unit
testbenches fail on both (``make eco-cell-mask-unit-tests-mutants``). A
second draw (``--seed 2``) caught 30 of 30 and 20 of 20 after the mask run
gained a case for its one survivor, a flag of the tile's fit result that no
run had reached.

Release 1.0's bench, unpatched, passes 10 of its 11 runs and the three
simulator runs on the patched RTL (``make eco-cell-mask-frozen-bench``). The
config and midconfig runs fail, as the change means them to: config writes
all ones to 0x0B as an unmapped address and reads back 0xFFFFFFFFFFFF where
it expects 0, and midconfig's random writes to 0x0B now mask cells that its
model still counts. The patched copies of both probe 0x0E and model the
mask, and pass.

Sign-off
--------

signoff-mask-1 ran on eco-mask-4 before its names were escaped and failed
parasitics (763 nets without parasitics), power and ir (the SPEF named cells
that the netlist did not have); it was stopped in the decks. signoff-mask-2
on eco-mask-4 gave SIGNOFF PASS (31 passed). signoff-mask-3 on eco-mask-5,
release 1.1's layout, gave SIGNOFF PASS (31 passed) in 28.6 minutes:

.. code-block:: text

   pass  setup/func/slow_1p08V_125C: 0.095479 ns (at least 0), u_record_merge.merged_data[61]$_DFF_P_/Q to u_cell_map.g_bank[1].g_cell[25].value[15]$_DFF
   pass  output_setup/func/slow_1p08V_125C: 1.3059 ns (at least 0), u_ingest.u_unpacker.g_slot[0].arrival_bits[50]$_SDFFE_PP0P_/Q to scan_out[7]
   pass  hold/func/fast_1p32V_m40C: 0.076541 ns (at least 0), smp_data[102] to u_ingest.u_port.pin_data[102]$_DFF_P_/D
   pass  output_hold/func/fast_1p32V_m40C: 0.14306 ns (at least 0), u_summary.sum_data[60]$_SDFFE_PP0P_/Q to sum_data[60]
   pass  port_skew/func/slow_1p08V_125C/clk: 0.14571 ns (at most 0.5), u_ingest.u_port.pin_cell[6]$_DFF_P_/CLK at 2.213, mean 2.068; 0 of 295 port regist
   pass  drop/VDD: 0.50933 % (at most 1.5), 6.11 mV at _29396_ (2053.92, 1410.43)
   pass  drop/VSS: 0.47258 % (at most 1.5), 5.67 mV at clkbuf_11_10__f_clk (2099, 1330.86)
   pass  total: 123.2 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS   equiv        6 of 6 items passed
   PASS   rtl          7 of 7 items passed
   PASS   frozen       7 of 7 items passed
   PASS   drc          3 of 3 items passed
   PASS   lvs          11 of 11 items passed
   PASS   goals        5 of 5 items passed

Own checks
----------

``make eco-cell-mask-own`` ran every project check on eco-mask-5 with
release 1.0's tile, and each ended as it must (7.9 minutes at 4 threads):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing with the four tiles (flat-mask-1), from signoff-mask-3's
       netlists and parasitics
     - func setup +0.095 ns at slow, hold +0.059 ns at fast (input
       smp_data[102]), +1.223 and +0.183 ns across the tiles' edges; shift
       +20.818 ns; scan_en at the shift rate +15.440 / +0.124 ns; the late
       scan_en case fails
   * - Summary latency on the final netlist
     - 5 cycles
   * - Scan shift through every chain
     - 16 chains return their pattern; the broken chain fails
   * - Four-state run
     - no unknown control output after reset; the broken copy fails
   * - Floorplan and scan targets on the final layout
     - every line passes, top chains 670 to 671 flops (0.15% apart), logic
       rows at 61.8%
   * - TopMetal2
     - no shape
   * - Equivalence with the patched RTL
     - equivalent, with scan_en at 0
   * - Patched unit testbenches
     - all pass, and the two that kill the survivors fail on their mutants

Flat hold at fast fell from +0.070 ns (flat-2) to +0.059 ns, on an input of
the sample bus. The input budget counts from the mean clock arrival of the
flat run's own registers, which the 256 new flops move by a few picoseconds;
the top's own sign-off gives +0.077 ns at fast.

Not checked
-----------

The ECO's extra DRC rules ran in signoff-mask-3 but not in the release run,
which leaves them out over 10,000 cells. The ECO's logic was proved, and its
clock and scan structure simulated and timed; no test pattern was run
through the new flops beyond the shift.
