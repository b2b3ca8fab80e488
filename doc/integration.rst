=============================
ulexite-ctp integration notes
=============================

ulexite-ctp is delivered as one hard block, ctp_top, which contains four
instances of the hardened tile ctp_tile. The block is a rectangle with its
long side to the south, of the outline derived in *ulexite-ctp
specification*, section Die. The link hub
abuts that edge, and every signal pin of the block lies there, in the order
given in *ulexite-ctp pin order*. The block draws its supply from its own
TopMetal1 straps and uses no TopMetal2.


Hand-off views
==============

The Makefile builds every view of both levels from the RTL of this checkout,
the cell mask included, and ``make handoff`` collects them under
``build/handoff/``. You integrate ctp_top. The views of ctp_tile are needed
only to time the two levels flat or to check the tile on its own.

The hand-offs of releases 1.0 and 1.1 are rebuilt from a checkout of commit
c7fb570, whose own integration notes describe them. Releases 1.0 to 3.0 have
the same ports, pin order and port budgets. The figures in these notes come
from the runs that they name.

.. list-table::
   :header-rows: 1

   * - View
     - ctp_top
     - ctp_tile
   * - GDS
     - merged layout, tiles and SRAMs included
     - layout
   * - LEF
     - abstract with pins and supply straps
     - abstract with pins and supply straps
   * - Netlist
     - routed Verilog, tiles as instances
     - routed Verilog
   * - Scan chain order
     - 16 chains through the tiles, flop by flop
     - 4 chains, flop by flop
   * - Manifest
     - MANIFEST.txt: SHA-256 of every file, the commit and the sign-off run of
       each level
     - (one manifest for both levels)
   * - SPEF
     - parasitics of the routed top from its sign-off run, at each corner
     - parasitics of the routed tile from its sign-off run, at each corner
   * - SDC
     - func and shift modes
     - func and shift modes
   * - Liberty
     - slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
     - slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C

Each Liberty view is written from the routed layout in a session that loads
its corner alone, on the parasitics that the sign-off extracts for that
corner, from constraints without a driving cell, so you attach your own
drivers to the inputs.

The SDC files load alone in your timer. They source no file and define no
procedure. The repository's own constraints take the reference of their port
budgets from the sign-off command's sdc.tcl, which resolves it on the layout, and
the hand-off files are written from them on the final layout of each level
(``make handoff-sdc``). In these files the clock is propagated, and every
port budget is written against one register clock pin
(``-reference_pin``), the one whose clock arrival lies nearest the mean at
all three corners. Each file was loaded alone in a fresh OpenSTA session with
the hand-off netlist and SPEF of its level, and gave the worst setup and
hold slack of the sign-off runs within 1.3 ps in both modes at every corner
on release 3.0's layouts (``make handoff-sdc-check`` after signoff-r30-tile and
signoff-r30-top; the method is in the run record *Hand-off SDC files that load
alone*).

The kit characterizes the SRAM macros at a fast corner of 1.32 V and -55 C,
not -40 C. The block's fast-corner figures for paths into and out of the SRAMs
rest on that model, and every figure for a path through an SRAM rests on the
kit's Liberty models of the macros.


Clock
=====

The block has one clock, clk, which it shares with the hub. Its periods in
operation and in scan shift are given in *ulexite-ctp specification*, section
Clocking, modes and test. There is no other clock and no asynchronous input.
The block's clock tree balances the top registers against the tiles' clock pins
plus their internal insertion delay.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay from clk to the port registers (mean)
     - Skew at the port registers
   * - slow_1p08V_125C
     - 2.695 ns
     - 0.115 ns
   * - typ_1p20V_25C
     - 1.741 ns
     - 0.098 ns
   * - fast_1p32V_m40C
     - 1.200 ns
     - 0.097 ns

These figures come from release 5.0's top sign-off run signoff-r50-top. The
top's tree is balanced on trial global routes (*ulexite-ctp specification*,
section Clock tree of the top). The latest port register is a read flop of
sample SRAM 2 (u_ingest.g_tile[2].u_sram.read_data[20], 2.81 ns at slow).

The port budgets in *ulexite-ctp interface* count from this mean arrival, so
the hub's registers that talk to the block should see clk at about the same
time as the block's port registers. In your clock tree, balance the block's
clk pin as a sink with this insertion delay at each corner. clk then reaches
the block's pin earlier than the hub's registers by that delay.


Reset
=====

rst_n is synchronous and active low, and it is timed like a data input. You
must hold it low for at least the minimum length given in *ulexite-ctp
specification*, section Reset, which also describes the reset sequence. The
cycles in which the sample port ignores and accepts words around a reset are
given in *ulexite-ctp interface*, section Reset at the ports. The block
realigns to the hub only through a reset.


Scan
====

Scan is full and mux-based, with 16 chains from scan_in[15:0] to
scan_out[15:0]. Chain 4t+j runs through chain j of tile t and then through a
segment of top flops. In release 5.0 the chains hold 1,893 and 1,894 flops,
so a full load takes 1,894 shift cycles.

You shift with scan_en high and clk at the shift rate, and you capture with
scan_en low. After scan_en changes, leave at least one shift period before the
next clock edge, because scan_en is timed at the shift rate and not at the
functional period. You must keep scan_en low in operation. While it is high
the SRAMs are disabled and the clock gates are open.

The order of every chain, flop by flop from scan_in, is in
ctp_top_scan_chains.txt of ``make handoff`` (chain, position, instance and
polarity, position 0 next to scan_in), for your ATPG and pattern translation.
No chain inverts its data. A shift through all 16 chains of release 5.0's
final netlists returned every pattern after as many shift cycles as the
chain holds flops (``make top-scan-sim``, run scan-r50). Flat timing at the
shift rate gives scan_en 14.800 ns of setup at slow and 0.089 ns of hold at
fast to all 31,188 scan mux selects (run flat-r50).


Production test of the SRAMs
============================

The block holds 20 SRAMs: 16 RM_IHPSG13_1P_256x48_c2_bm_bist, four in each
tile, and four RM_IHPSG13_1P_256x64_c2_bm_bist at the top (12 in ctp_e2_top).
From release 5.0 each is tested at speed by the block's own March C- BIST
through the macro's BIST port, and its functional pins by the configuration
and fit paths. No pin of the block serves the test. A_DLY is tied to 1, as the
macros' datasheet asks, and both bit masks to all ones.

Run the test in mode func at the functional clock, with scan_en low:

#. Reset the block for at least the minimum length and leave run clear.
#. Write BIST_CONTROL with bit 0 set (a register write, *ulexite-ctp
   interface*, section Configuration). The test of every SRAM starts two
   cycles later.
#. Wait at least 5,130 cycles from the cycle in which you presented the word.
   Sample words may arrive meanwhile. *ulexite-ctp interface*, section
   Memory BIST, gives which of them are stored.
#. Read BIST_SAMPLE_0 to 3 and BIST_COEF_0 to 15 (0 to 7 in ctp_e2_top),
   one read outstanding at a time. Each answer returns on the fit stream as
   a read-back answer with your tag.
#. Expect 0x000001 in every status word and no new count in ERR_COEF_BUSY. A word with bit 1
   set names a failing SRAM, with the background (bit 6), element (bits 5:3)
   and address (bits 15:8) of its first miscompare.
#. Check the functional pins. For every engine, write a word W at
   coefficient address 0 and its complement at addresses 1, 2, 4 to 128,
   read all nine back, then repeat with W and its complement swapped
   (W = 0x5A5A5A5A5A5A is a good choice). Every read must return what was
   written.
#. Reload all 256 coefficient words of every engine (broadcast writes do it
   in 256 packets), because the test leaves the checkerboard words in them.
#. Send samples and set run. Compare the fit records and summaries of a
   known-answer pattern, in which every cell, ring slot and half-word carries
   its own sample values, with those of the model, from the first frame
   whose windows are complete again (*ulexite-ctp interface*, section Memory
   BIST). This checks the sample SRAMs' functional pins.

The test takes 5,130 cycles, 30.8 us at 6.000 ns. The pin checks of 16
engines take 288 writes and 288 reads (144 and 144 in ctp_e2_top), and the
reload 256 broadcast writes, each read waiting for its answer. A reset in mid-test stops it and
clears the status. A scan_en rise in mid-test leaves the contents and status
undefined until a reset and a new test. While scan_en is high every SRAM's
A_MEN and both BIST enables are held low, so shift never touches the arrays,
and the SRAMs' read registers are in the scan chains. A capture cycle runs
with scan_en low from the loaded state, which can start accesses to the
SRAMs, also BIST accesses. Run the scan test before the SRAM test, or run
the SRAM test and the reload again after it.


Antenna protection at the block's inputs
========================================

Every signal input of the block drives one input buffer of the top, and the
block's abstract (ctp_top.lef of ``make handoff``) carries the antenna
figures of each pin for your own check: the gate area behind the pin
(ANTENNAGATEAREA, 0.1807 um2 on an input such as smp_data[0]), the metal
and cut areas already inside the block (ANTENNAPARTIALMETALAREA and the
rest), the diffusion area behind each output (ANTENNADIFFAREA, 0.7086 um2 on
sum_data[0]) and the largest ratio that the block itself reaches
(ANTENNAMAXAREACAR, 63.7 on smp_data[0], against the kit's limit of 200),
all as release 3.0's abstract (r30-e) gives them. The ratio passes 200 on 41
inputs (770 on rst_n at most), and each of them also carries the diffusion
area of the diode that the router's antenna repair placed behind the pin
(ANTENNADIFFAREA), which raises the kit's limit. Inside the block, the
router's antenna repair and the sign-off's antenna and DRC checks cover every
net (signoff-r30-top). The wire that the chip adds to an input pin counts
against that pin's gate area: where your check finds it over the limit, put a
diode (sg13g2_antennanp) beside the pin on the chip's side, or break the wire
with a jump to a higher layer.


Power
=====

The block's supply pins are its vertical TopMetal1 straps over the whole die.
They are 4.0 um wide, and each net repeats every 100 um. VDD straps are
centred on x = 38.56 + 100k um (33 straps) and VSS straps on
x = 88.56 + 100k um (32 straps), and each runs the full height of the block.
TopMetal2 belongs to the chip, and the block has no shape on it.

You feed the block where the chip's horizontal TopMetal2 straps cross its
TopMetal1 straps, through TopVia2 at the crossings. The recommended TopMetal2
grid over the block is:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Direction
     - horizontal (east to west)
   * - Pitch per net
     - 200 um
   * - VDD straps
     - y = 100 + 200k um
   * - VSS straps
     - y = 200 + 200k um, 100 um above each VDD strap
   * - Width
     - 10 um

That grid gives 10 rows of crossings per net over the block, 330 VDD feed
points and 320 VSS feed points. Neighbouring TopMetal2 lines are then 90 um
apart. The kit requires 5 um between TopMetal2 lines where one of them is
wider than 5 um and they run side by side for more than 50 um (TM2.bR), and
that holds for power straps and rings too. Any width up to 95 um at this pitch
keeps that spacing. Because the block has no TopMetal2, you must check the
rule on the chip's own straps over the block.

The block's static IR budget and its share per level are given in
*ulexite-ctp specification*, section Power grid. Both budgets assume that the
block is fed at these crossings, and the top's run was fed only there. In
release 5.0's runs (signoff-r50-tile and signoff-r50-top) the tile drops
0.203% and the top 0.814%, 1.02% together. The chip's own drop up to the feed
points adds to the block's, and you budget it with the chip.


Pins and abutment
=================

Every signal pin of the block is a Metal2 shape on its south edge (y = 0),
inside the spine's edge. No pin lies on another edge. The count, shape, pitch,
order and position of the pins are given in *ulexite-ctp pin order*. The
supplies are the TopMetal1 straps (section Power).

Release 5.0 makes the full block's die 3277.44 x 2090.34 um (release 4.0:
3267.84 x 2075.22 um), because its tile takes the memory BIST. Every pin of
ctp_top lies 4.80 um east of its release 4.0 position, in the same order and
pitch, and its supply straps 4.80 um east as well. The derivative's die, pins
and straps are unchanged.

The hub abuts the south edge. Its pins meet the block's edge to edge: a
Metal2 shape of the hub's, as wide as the block's pin, at the x of that pin
and touching y = 0, joins each pin with no routing between the blocks. Nothing
else of the hub's may cross y = 0, and the hub keeps its other Metal2 shapes
at the kit's Metal2 spacing from the pins. The block's TopMetal1 supply straps
also run to the south edge (section Power). If you route between the blocks
instead, end each wire on the pin's shape on Metal2.

The positions come from the top's floorplan and stay unchanged through
routing (runs route-top-2, route-r2-top and r30-e). The floorplan check
``make check-floorplan`` holds every pin to the hub's order and the south
edge.


Port budgets
============

The port budgets, with the driver and load that they assume, are listed with
the ports in *ulexite-ctp interface*, section Ports of ctp_top. fit_ready has
no pin register, but you must still deliver it within its budget, because
inside the block it goes straight to the output register's enable and the FIFO
pop. The summary has a larger budget than the other buses, because it runs on
to the trigger serializers across the hub.

The tile ports are internal to the block. Their budgets are derived in
*ulexite-ctp specification*, section Tile port budgets.


Spare cells
===========

Both levels hold spare cells for metal-only fixes, about 1% of the logic cells
of each level's synthesized netlist (buffers and ties left out). They are added
after the first global placement, in groups of a fixed mix. Some groups lie at
the units that are most likely to change, at the registers of the unit as
global placement left them, and the rest lie on a uniform grid over the rows.
Every spare is named spare_KIND_N, and the flow lists each one with its kind,
master, place, group and region in ``build/ctp_tile/reports/spares.txt`` and
``build/ctp_top/reports/spares.txt``.

A tile group holds 2 inv_1, 2 nand2_1, 2 nor2_1, a21oi_1, o21ai_1, xor2_1 and
mux2_1, and a group at a unit also holds an sdfrbpq_1. The tile's unit groups
lie at the fit control of each engine (g_engine[e].u_engine.u_control) and on
the configuration path (cfg\_, write_data and answer\_ registers). A top group
holds 2 inv_1, 2 nand2_1, nor2_1, a21oi_1, o21ai_1, 2 xor2_1, 2 mux2_1 and
sdfrbpq_1. The top's unit groups lie at u_cfg_regs, at u_cell_map with its
mask and at u_cluster_net.

The tables below give the spares of release 3.0's layouts of run r30-e,
whose final DEF files have SHA-256 digests beginning 6a280de1 and e4a48a09 and
were signed off as signoff-r30-tile and signoff-r30-top. Each table and the
sentence below it are generated by ``scripts/spare_table`` from the level's
spare report and place log, and the script stops where the two disagree.

.. Generated by scripts/spare_table -caption "Spare cells of ctp_tile in
   release 3.0 (r30-e)" build/ctp_tile/reports/spares.txt
   build/ctp_tile/place.log, in the checkout that built r30-e

.. list-table:: Spare cells of ctp_tile in release 3.0 (r30-e)
   :header-rows: 1

   * - Kind
     - g_engine[0].u_engine.u_control
     - g_engine[1].u_engine.u_control
     - g_engine[2].u_engine.u_control
     - g_engine[3].u_engine.u_control
     - configuration
     - grid
     - All
   * - inv (sg13g2_inv_1)
     - 4
     - 4
     - 4
     - 4
     - 6
     - 32
     - 54
   * - nand2 (sg13g2_nand2_1)
     - 4
     - 4
     - 4
     - 4
     - 6
     - 32
     - 54
   * - nor2 (sg13g2_nor2_1)
     - 4
     - 4
     - 4
     - 4
     - 6
     - 32
     - 54
   * - a21oi (sg13g2_a21oi_1)
     - 2
     - 2
     - 2
     - 2
     - 3
     - 16
     - 27
   * - o21ai (sg13g2_o21ai_1)
     - 2
     - 2
     - 2
     - 2
     - 3
     - 16
     - 27
   * - xor2 (sg13g2_xor2_1)
     - 2
     - 2
     - 2
     - 2
     - 3
     - 16
     - 27
   * - mux2 (sg13g2_mux2_1)
     - 2
     - 2
     - 2
     - 2
     - 3
     - 16
     - 27
   * - sdfrbpq (sg13g2_sdfrbpq_1)
     - 2
     - 2
     - 2
     - 2
     - 3
     - 0
     - 11
   * - Spare cells
     - 22
     - 22
     - 22
     - 22
     - 33
     - 160
     - 281
   * - Ties (sg13g2_tielo)
     - 8
     - 8
     - 8
     - 8
     - 12
     - 48
     - 92
   * - Groups
     - 2
     - 2
     - 2
     - 2
     - 3
     - 16
     - 27

281 spare cells and 92 ties, 1.11% of the 25,378 logic cells of the
synthesized netlist (buffers and ties aside), against a target of 254. The
grid groups are about 201 um apart.

.. Generated by scripts/spare_table -caption "Spare cells of ctp_top in
   release 3.0 (r30-e)" build/ctp_top/reports/spares.txt
   build/ctp_top/place.log, in the checkout that built r30-e

.. list-table:: Spare cells of ctp_top in release 3.0 (r30-e)
   :header-rows: 1

   * - Kind
     - u_cfg_regs
     - u_cell_map
     - u_cluster_net
     - grid
     - All
   * - inv (sg13g2_inv_1)
     - 6
     - 16
     - 10
     - 36
     - 68
   * - nand2 (sg13g2_nand2_1)
     - 6
     - 16
     - 10
     - 36
     - 68
   * - nor2 (sg13g2_nor2_1)
     - 3
     - 8
     - 5
     - 18
     - 34
   * - a21oi (sg13g2_a21oi_1)
     - 3
     - 8
     - 5
     - 18
     - 34
   * - o21ai (sg13g2_o21ai_1)
     - 3
     - 8
     - 5
     - 18
     - 34
   * - xor2 (sg13g2_xor2_1)
     - 6
     - 16
     - 10
     - 36
     - 68
   * - mux2 (sg13g2_mux2_1)
     - 6
     - 16
     - 10
     - 36
     - 68
   * - sdfrbpq (sg13g2_sdfrbpq_1)
     - 3
     - 8
     - 5
     - 18
     - 34
   * - Spare cells
     - 36
     - 96
     - 60
     - 216
     - 408
   * - Ties (sg13g2_tielo)
     - 12
     - 32
     - 20
     - 72
     - 136
   * - Groups
     - 3
     - 8
     - 5
     - 18
     - 34

408 spare cells and 136 ties, 1.09% of the 37,570 logic cells of the
synthesized netlist (buffers and ties aside), against a target of 376. The
grid groups are about 334 um apart.

The gates cover the usual logic fixes. Inverters correct a polarity, nand2
and nor2 add a term to a decode, the and-or-invert and or-and-invert gates
build an enable or a condition, xor2 serves counters and compares, and mux2
serves selects. The flop, sg13g2_sdfrbpq_1 with its reset, adds a missed
pipeline stage to a control bit. The top's groups have a second xor2 and mux2
for the sums and counts of the cluster network and the read-back selects of
the registers. The tile's grid groups have no flop, because the tile's rows
would then pass the placement density of 0.72. The top keeps its spares out of
the corridors beside the SRAM stack, which carry the routes past the pairs.

Every input of a spare, the flop's CLK, RESET_B, D, SCD and SCE included, is
tied low by an sg13g2_tielo of its own group, and no tie drives more than 8
pins. Every output is open. A spare flop is therefore held in reset, is no
sink of the clock tree and is on no scan chain. The spares and their tie nets
are set dont_touch, so that timing repair and the clock tree builder leave
them as they are through to the final layout.

``make check-floorplan`` holds the spares to this rule. It counts them against
0.8 to 1.2% of the placed logic cells, checks that each input is on a spare
tie and each output open, that no spare flop is on a chain or reached by
scan_en, and that every spare of the report is placed and kept. Every logic
cell must have a spare of each gate kind within 250 um in the tile and 300 um
at the top, and each unit its planned groups within 40 um of its registers.
On release 3.0's layouts (r30-e) the check counts 1.06% in the tile, of
26,540 placed logic cells, and 1.09% at the top, of 37,570, and finds no used
spare.

For a metal-only fix, you take a spare of the kind that you need from the
report and move every input that the fix uses off its tie onto a real net. A
used spare keeps no input on a spare tie. A spare flop needs its CLK on a leaf
net of the clock tree nearby whose buffer still meets the kit's fanout limit of
8, its RESET_B on a tie-high cell, since the design's reset is synchronous and
reaches the flop through its data, its SCE on the scan enable tree and a place
on a chain. The spares' pins had no nets when the level was routed, so wires
of other nets may pass over them, and those nets are routed again with the
fix. Route the changed nets alone, with every other wire held, as the veto ECO
of release 2.1 did (its scripts are in release 2.1's commit 6ba9391). The base
layers and all other wires then stay as they are. A net that already has wires
on Metal5 cannot be routed again below it, so tap a buffered copy of the
signal instead, or take another spare.

Once a fix has used spares, the check tells them apart from the free ones. A
spare whose output drives a net with loads is used, and from then on it counts
as logic, in the utilization and in the logic count against which the free
spares are held to 0.8 to 1.2%. Every input of a used spare must be on a driven
net that no spare tie drives, and the spare ties check fails on a used spare
with an input left on its tie. A used spare flop must be on a scan chain, with
its SCE reached by scan_en and its CLK on the clock tree from clk, and the scan
checks count it as a chain flop. The free spares keep the rule above, and the
distance from each logic cell is measured to the free spares only. A tie may
be left without loads once its spares are used. On release 2.1's top, where
the veto ECO had taken 22 of release 2.0's spares (18 gates and 4 flops), the
check counted 350 free spares, 0.84% of the logic cells. Release 3.0 is a new
spin and uses no spare.


The two-engine derivative
=========================

ctp_e2_top is the block with two fit engines per tile: four instances of
ctp_e2_tile and 12 SRAMs (four 256x64 sample SRAMs at the top, two 256x48
coefficient SRAMs in each tile). Its ports, modes, port budgets and
function are the full block's, apart from the engine count, the 1,024-cycle
frame and 125 fits per 1,000 cycles, which *ulexite-ctp interface* gives. A
frame's summary leaves 1,145 cycles after the frame's last sample word, against
665 in the full block, so your trigger latency budget must allow for that.
Everything in the sections above holds for it, with the figures below in
place of the full block's. Its hand-off views carry its own names
(ctp_e2_top.gds, ctp_e2_tile.lef and so on) in their own folders of
``make handoff``, so that no view of one product can be taken for the
other's.

.. list-table::
   :header-rows: 1

   * - Item
     - ctp_e2_top
     - ctp_top
   * - Die
     - 2716.32 x 1697.22 um (4.610 mm2)
     - 3277.44 x 2090.34 um (6.851 mm2)
   * - Tile
     - 716.16 x 839.16 um
     - 1077.12 x 1035.72 um
   * - Signal pins
     - 305 on the south edge, x = 886.08 to 1830.72 um
     - 305 on the south edge, x = 1166.40 to 2111.04 um
   * - VDD straps (TopMetal1)
     - x = 58.08 + 100k um, 27 straps
     - x = 38.56 + 100k um, 33 straps
   * - VSS straps (TopMetal1)
     - x = 8.08 + 100k um, 28 straps
     - x = 88.56 + 100k um, 32 straps
   * - Feed points under the recommended TopMetal2 grid
     - 216 VDD and 224 VSS
     - 330 VDD and 320 VSS
   * - Scan chains
     - 16 of 1,304 and 1,305 flops, 1,305 shift cycles
     - 16 of 1,893 and 1,894 flops, 1,894 shift cycles
   * - scan_en at the shift rate, setup at slow / hold at fast
     - 16.027 / 0.100 ns to 21,538 scan mux selects
     - 14.800 / 0.089 ns to 31,188 scan mux selects
   * - Insertion delay to the port registers, mean (skew), slow / typ / fast
     - 2.339 (0.137) / 1.501 (0.120) / 1.025 (0.104) ns
     - 2.695 (0.115) / 1.741 (0.098) / 1.200 (0.097) ns
   * - Static IR drop of the top's own grid, workload at typ
     - 0.324% (tile 0.173%)
     - 0.814% (tile 0.203%)

The derivative's figures come from its sign-off runs signoff-r50-e2-top and
signoff-r50-e2-tile, its scan shift scan-r50-e2 and its flat timing
flat-r50-e2, and the full block's from signoff-r50-top, signoff-r50-tile,
scan-r50 and flat-r50. Balance clk for ctp_e2_top with its own insertion
delay, as section Clock says for the full block.
