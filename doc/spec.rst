=========================
ulexite-ctp specification
=========================

ulexite-ctp fits the pulse of every trigger cell of the calorimeter and counts
the clusters in the resulting hit map. The 128 cells form 8 theta rings by 16
phi columns, and cell c lies in ring c[6:4] and column c[3:0]
(c = 16 * ring + phi). The link hub on the south edge sends one word of eight
samples per cell every 512 cycles. The block fits every cell once per frame and
returns one 64-bit fit record per cell and one 64-bit summary per frame. It is
built in IHP SG13G2 for 150 MHz at the slow corner (1.08 V, 125 C).

The formats of the ports, packets, registers and records are given in
*ulexite-ctp interface*. This document gives the schedule, the arithmetic and
the physical plan behind them.


Levels and partitions
=====================

The design has one top level and one hardened tile, which is placed four times.

.. list-table::
   :header-rows: 1
   :widths: 12 18 50 20

   * - Level
     - Instances
     - Contents
     - SRAMs
   * - ctp_top
     - 1
     - sample port, unpacker, configuration decoder and registers, four sample
       SRAMs, four feeders, record merge, output FIFO, cell map, cluster
       network, summary stage
     - 4 x RM_IHPSG13_1P_256x64_c2_bm_bist
   * - ctp_tile
     - u_tile_0 to u_tile_3
     - ENGINES_PER_TILE fit engines, each with its own coefficient SRAM, and
       the distribution of windows and configuration and the merge of records
     - 4 x RM_IHPSG13_1P_256x48_c2_bm_bist

Tile g serves cells 32g to 32g+31, which are rings 2g and 2g+1. Sample SRAM g
and feeder g hold and read exactly those cells, so each feeder talks to one
tile only. The tiles are instantiated without a parameter override, and the
tile's RTL is part of the top's file list.

Sizing parameter
----------------

ENGINES_PER_TILE in the package ctp_pkg sets the number of fit engines in a
tile. Every other constant of the package follows from it. You build the
variant at 2 engines with the define CTP_ENGINES_PER_TILE=2.

.. list-table::
   :header-rows: 1

   * - ENGINES_PER_TILE
     - 4
     - 2
   * - Status
     - planned
     - accepted
   * - Engines in the block
     - 16
     - 8
   * - Cells per engine (slots per frame)
     - 8
     - 16
   * - Fit frame
     - 512 cycles, one word period
     - 1024 cycles, two word periods
   * - Slide of the window
     - 8 samples
     - 16 samples
   * - Coefficient SRAMs
     - 16
     - 8
   * - Fit records per 1000 cycles
     - 250
     - 125
   * - Choice after trial synthesis
     - chosen
     - not used

Trial synthesis at 4 engines gave 26,243 cells per tile and 38,219 at the
top, 143,191 in all, against the planned 134,000 (see Sizes). At 2 engines the
tiles would hold about half their logic, about 90,000 cells in all, and the
block would deliver 125 fit records per 1000 cycles, half of the 250 that the
sustained workload must show. ENGINES_PER_TILE is therefore 4.

The value 3 is not used. 32 cells over 3 engines gives 11 slots to some
engines, so the frame would be 704 cycles. That is not a whole number of
512-cycle word periods, and a cell would receive a fractional number of
sample words per frame.


Data flow
=========

#. **Sample port.** The hub marks the first word of each of its frames with
   smp_sof. After reset the port drops sample words until the first marked
   one, which starts the period counter. The counter then runs freely, and a
   later mark is only checked. The hub sends configuration words in the three
   cycles between two sample words, so they never displace a sample.
#. **Unpacker.** An accepted sample word of cell c in word period p is written
   as two 64-bit words to sample SRAM c[6:5] at address {c[4:0], p[1:0], half}.
   Half 0 holds smp_data[63:0] and half 1 holds smp_data[127:64]. The ring
   therefore holds the last four words (32 samples) of every cell at either
   engine count. For every cell and ring slot the unpacker keeps an arrival
   bit and a family bit. At cycle 0 of period p the arrival bits of slot p[1:0]
   are cleared for all 128 cells, before the word of cycle 0 is recorded.
#. **Feeders.** During frame f+1, feeder g reads the window of frame f for
   each of its 32 cells and streams it into the engine that fits the cell,
   together with a tag.
#. **Fit engines.** Each engine owns a fixed 64-cycle slot per cell, reads
   its coefficients from its own SRAM and runs up to three iterations. The
   engine writes one record per slot.
#. **Record merge.** The engines start their slots at least 4 cycles apart, so
   records reach the top at most one every 4 cycles and never collide. A tile
   sends records on rec_valid and rec_data without back-pressure. The top
   writes each fit record into the cell map and offers it to the output FIFO.
#. **Cell map and network.** The map holds energy and hit for every cell in
   two banks by frame parity. At a fixed cycle after the last record of a
   frame the network takes a snapshot of that frame's bank and computes the
   cluster count, the sector sums and the back-to-back flags.
#. **Outputs.** The FIFO feeds the valid/ready fit stream, which also carries
   the answers of configuration reads. The summary leaves once per frame.

Windows
-------

The window of frame f for a cell holds its words of the last two word periods
that end with frame f.

.. list-table::
   :header-rows: 1

   * - ENGINES_PER_TILE
     - Older period
     - Newer period
   * - 4
     - f-1
     - f
   * - 2
     - 2f
     - 2f+1

Window samples 0 to 7 are lanes 0 to 7 of the older word and samples 8 to 15
are lanes 0 to 7 of the newer word. Window word j (0 to 3) is the SRAM word
{c[4:0], slot, j[0]}, where the slot is that of the older period for j < 2 and
of the newer period otherwise. The window is complete when the arrival bits of
both periods are set. Its family is the family bit of the newer word, and it
is 0 when the newer word is missing.

At 4 engines the first frame after alignment has no older period, so all of
its fits are flagged as incomplete.


Frame schedule
==============

Every cycle number below is a cycle of clk at the top's ports. The word that
aligns the block is presented in cycle 0 of word period 0. Word period p starts
512p cycles later, and frame f consists of periods
f * PERIODS_PER_FRAME to f * PERIODS_PER_FRAME + PERIODS_PER_FRAME - 1. The
frame cycle is the cycle within a frame.

Fit frame f is fitted during frame f+1 when the run bit was set in cycle 0 of
frame f+1. This condition is called run_active(f). All offsets in this section
count from cycle 0 of frame f+1 and may run past the end of that frame.

Slots
-----

Engine e of tile g fits one cell in each slot k, from k = 0 to
CELLS_PER_ENGINE - 1.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - 4 engines
     - 2 engines
   * - Cell of slot k
     - 32g + CELLS_PER_ENGINE * e + k
     - 32g + 8e + k
     - 32g + 16e + k
   * - Slot start S(g,e,k)
     - 48 + 64k + 16e + 4g
     - 48 to 556
     - 48 to 1036
   * - Order among the fit records
     - ascending S
     - 16k + 4e + g
     - 8k + 4e + g

SLOT_OFFSET (48) is the start of the first slot. Any value from 40 to 52 would
meet the read rules below at both engine counts.

Events of one fit
-----------------

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - Arrival and family bits of the window sampled by the feeder
     - S-32
   * - Four window words read from the sample SRAM
     - within S-32 to S-17
   * - Tag transfer on the top side of the tile port
     - S-8
   * - First coefficient read (slot cycle 0)
     - S
   * - rec_valid at the tile's output port
     - S+96 (REC_LATENCY)
   * - Record written into the cell map
     - S+98

The first window reads of a frame, at cycle 16 + 4g, come after the last write
of the previous period has drained. A word at period cycle 511 is written by
cycle 3 of the next period. At 2 engines the last reads (cycle 1019 for tile 3)
and the last flag sample (cycle 1004) end before cycle 0 of frame f+2, where
period 2f+4 starts to clear and rewrite ring slot 2f mod 4. The writes of frame
f+1 go to other ring slots, so window reads never meet the writes beside them.

Events of one frame
-------------------

.. list-table::
   :header-rows: 1

   * - Event
     - Rule
     - 4 engines
     - 2 engines
   * - First map write, threshold copy
     - S(0,0,0) + 98
     - 146
     - 146
   * - Last map write, T_last
     - last slot start + 98
     - 654
     - 1134
   * - Map snapshot, T_snap
     - T_last + 2
     - 656 (frame cycle 144 of frame f+2)
     - 1136 (frame cycle 112 of frame f+2)
   * - sum_valid at the port
     - T_snap + 5
     - 661 (frame cycle 149 of frame f+2)
     - 1141 (frame cycle 117 of frame f+2)

In the snapshot cycle the network's first register stage loads from the bank.
The summary latency is 5 cycles, against a limit of 6. At 4 engines the record
stream has no gap, because the first record of fit frame f+1 reaches the map
4 cycles after T_last. At 2 engines the records of each 64-cycle step arrive in
its first 32 cycles.


Fit engine
==========

Every engine fits one window against the templates in its own coefficient
SRAM. The coefficient word at address {family, bin[2:0], i[3:0]} holds a_i in
bits 15:0, b_i in bits 31:16 and p_i in bits 47:32. Each is a signed 16-bit
number scaled by 2^-10. A sample x_i is the 12-bit unsigned code, used as a
13-bit signed positive number. The time bins are 1/8 sample apart, and bin b
is at time 8b in units of 1/64 sample.

One iteration at bin b computes three exact integer dot products over
i = 0 to 15. Each product fits 29 signed bits and the sum of 16 fits 33, so
the accumulators are 34 bits wide.

.. list-table::
   :header-rows: 1

   * - Sum
     - Meaning
   * - A = sum of a_i * x_i
     - amplitude
   * - B = sum of b_i * x_i
     - amplitude times time offset (B/A is the offset in samples)
   * - P = sum of p_i * x_i
     - pedestal

Bin decision
------------

Every fit starts at START_BIN (3). After each iteration the engine decides in
one stage, without a division:

#. If A <= 0 the fit stops with flag_amp, and the bin does not move.
#. Otherwise n is the number of k in {1, 3, 5, 7} for which 16 * abs(B) > k *
   A. The four compares run in parallel. The move m is +n when B > 0, -n when B
   < 0, and 0 when n is 0. This is the rounded quotient 8B/A, up to 4 steps, so
   every bin from 0 to 7 can be reached from bin 3.
#. The new bin is clamp(b + m, 0, 7). If it equals b, the fit stops.
#. After iteration 1 or 2 the fit repeats at the new bin. After iteration 3 it
   stops, and the results use A, B and P of iteration 3 at bin b.

The final bin is the bin whose coefficients gave the final A, B and P. The
iteration count is the number of iterations run (1 to 3).

Slot timing
-----------

.. list-table::
   :header-rows: 1

   * - Iteration
     - Coefficient reads (slot cycles)
   * - 1
     - 0 to 15
   * - 2
     - 24 to 39, only when the fit repeats
   * - 3
     - 48 to 63, only when the fit repeats again

Read i of an iteration fetches word i. No read happens in slot cycles 16 to
23 and 40 to 47, which is the 8-cycle turnaround through the multiplier
stages, the accumulators and the bin compare. The SRAM output is captured in a
flop at the macro's pins, the 13 x 16 multiplies take two stages and the
accumulation a third. The only division computes the final time. It is an
iterative divider that runs after slot cycle 63 and overlaps the next slot.

Results
-------

.. list-table::
   :header-rows: 1

   * - Field
     - Rule
   * - energy
     - clamp(floor((A + 512) / 1024), 0, 2^18 - 1), A rounded half up to
       18 bits
   * - q
     - min(floor(64 * abs(B) / A), 255)
   * - time
     - 8 * final bin + q when B >= 0, 8 * final bin - q when B < 0, as a
       10-bit two's complement number in 1/64 sample (the offset truncated
       toward zero)
   * - pedestal
     - clamp(floor((P + 512) / 1024), 0, 4095)

Flags
-----

flag_window is set when the window is incomplete, and flag_amp when the final
A is not positive. A record with either flag is flagged and is never a hit.

.. list-table::
   :header-rows: 1

   * - Case
     - Coefficient reads
     - bin
     - iterations
     - time
     - energy
     - pedestal
     - flag_amp
   * - flag_window
     - none
     - 3
     - 0
     - 0
     - 0
     - 0
     - 0
   * - flag_amp
     - as run
     - as run
     - as run
     - 0
     - 0
     - as computed
     - 1


Cell map
========

The map holds an 18-bit energy and a hit bit for each of the 128 cells, in
two banks. The record of fit frame f for cell c is written into bank f mod 2
in its map-write cycle (S+98). Its hit is set when the record is not flagged
and its energy is at or above the active threshold of ring c[6:4].

Threshold writes go to shadow registers. The first record of a frame (tile 0,
engine 0, slot 0) copies the shadow ring thresholds into the active set in its
own map-write cycle, before its hit is decided, so the first record already
uses the new set. In the same cycle the shadow pair threshold is copied into
the bank's own pair threshold. A frame therefore uses one set of ring
thresholds and one pair threshold, and the network uses the pair threshold of
the snapshot bank.

Each bank has a record count and a complete bit. Both are cleared by reset and
in cycle 0 of frame f+1 for bank f mod 2. Every record written increments the
count, and the complete bit is set when the count reaches 128. When
run_active(f) is 0 no record comes, the bank stays incomplete and no summary is
sent for frame f. A record dropped at the full FIFO is still written into the
map.


Cluster network
===============

The network works on the snapshot bank. Let h[r][p] be the hit of ring r and
column p. Columns wrap modulo 16, and ring 0 has no neighbours in the previous
ring.

.. list-table::
   :header-rows: 1

   * - Result
     - Rule
   * - pattern(r, p)
     - h[r][p] and not h[r][p-1] and, for r > 0, not h[r-1][p-1], not
       h[r-1][p] and not h[r-1][p+1]
   * - full(r), any(r)
     - all 16 cells of ring r are hits, some cell of ring r is a hit
   * - cluster count
     - sum of pattern(r, p) over all cells, plus one for every ring r with
       full(r) and either r = 0 or not any(r-1)
   * - sector (b, s)
     - sum of the hit energies of rings 2b and 2b+1 and columns 2s and 2s+1,
       20 bits, for b = 0 to 3 and s = 0 to 7
   * - total
     - sum of all hit energies, 25 bits
   * - pair j = 8b + s
     - for b = 0 and 1, sector (b, s) paired with sector (3-b, (s+4) mod 8)
   * - pair flag j
     - both sums of pair j at or above the snapshot bank's pair threshold
   * - veto
     - OR of the 16 pair flags

A cluster is a hit cell whose west, north-west, north and north-east
neighbours are not hits. With the phi wrap every cell of a fully hit ring has a
hit west neighbour, so the pattern alone counts such a ring as no cluster. The
full-ring term adds it back when the previous ring is empty.

The network stays in the middle of the die, where the phi wrap and the
opposite sectors of each pair are local. It takes the snapshot to sum_data at
the port in 5 cycles.


Reset
=====

rst_n is synchronous and active low, and it is the only reset. The top
registers it at the pin (stage 1) and passes it through two more registers
(stages 2 and 3) before its own logic. Each tile takes stage 2 and registers it
once at its port, so the logic in a tile sees the timing of stage 3.

Let R be the first cycle in which rst_n is high again at the pin. The sample
port ignores every word presented before cycle R+2 and accepts words from
cycle R+2 on. A configuration read presented in cycle R+2 is answered.

rst_n must be held low for at least 4 consecutive cycles, which is the depth of
the reset pipeline plus one. Only then are the pin and all three stages low in
one common cycle, whatever state the pipeline started in. The pin registers,
the tiles and the top logic are then in reset together before any of them is
released.

Reset clears every control flop: counters, valid bits, state machines,
registers (to the reset values given in *ulexite-ctp interface*), arrival bits,
complete bits and record counts, FIFO pointers, the answer register and the
read-busy bit. Datapath flops without a reset are used only where no output
depends on them before they are loaded. The contents of the sample and
coefficient SRAMs are kept. Old samples are never used, because the arrival
bits are cleared. The coefficients are not cleared, so you load them once
after power-up.

A reset in mid-traffic drops everything in flight. No record or summary that
started before the reset leaves after it, and the block then waits for smp_sof
again.


Clocking, modes and test
========================

There is one clock, clk, shared with the hub, and no asynchronous input.

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - Period
     - Use
   * - func
     - 0
     - 6.666 ns (150 MHz)
     - operation and scan capture
   * - shift
     - 1
     - 40 ns (25 MHz)
     - scan shift

Both modes use a setup uncertainty of 0.2 ns, a hold uncertainty of 0.05 ns
and 5% OCV. Setup and hold are signed off at slow_1p08V_125C, and hold also at
fast_1p32V_m40C.

Scan
----

Scan is full and mux-based. Each tile has four chains (scan_in[3:0] and
scan_out[3:0]) and the top has 16 (scan_in[15:0] and scan_out[15:0]). Top chain
4t+j runs through chain j of tile t and then through a segment of top flops,
so the 16 chains are about equal in length. The scan ports are declared in the
RTL and the outputs are tied to 0 until scan insertion, so the tile's LEF and
its RTL agree.

Clock gates and SRAM wrappers
-----------------------------

Clock gates are instances of ctp_clock_gate, which wraps sg13g2_slgcp_1 and
drives its test enable (SCE) from scan_en. They gate the large register groups
that load on an enable: the engine window buffers, the map bank entries, the
FIFO entries and the threshold shadows.

The SRAMs sit behind the wrappers ctp_sram_sample (256 x 64) and ctp_sram_coef
(256 x 48). A wrapper ties A_DLY to 1, A_BM to all ones and every BIST input
to 0. It enables the memory (A_MEN) only for a read or a write and never while
scan_en is high. The slow-corner clock-to-output of both macros is about
5.3 ns of the 6.666 ns period, so the wrapper captures the read data in a flop
placed at the macro's pins and nothing else lies on that path.


Floorplan
=========

The die is a rectangle of about 3300 x 2000 um (6.6 mm2, ratio 1.65) with its
long side to the south. The outline is fixed at RTL freeze. Every top pin is on
the south edge of the spine, facing the hub.

::

   +-----------------+--+---------------------+--+-----------------+
   | tile 0 (R0)     |  | SRAM 0 (R0)         |  |     tile 1 (MY) |
   | coef SRAM       |  |  feeders 0, 1       |  |       coef SRAM |
   | column ==> pins |  | SRAM 1 (MX)         |  | pins <== column |
   |                 |  | SRAM 2 (R0)         |  |                 |
   |                 |  |  feeders 2, 3       |  |                 |
   +-----------------+  | SRAM 3 (MX)         |  +-----------------+
   | tile 2 (R0)     |  | record merge        |  |     tile 3 (MY) |
   | coef SRAM       |  | map, network        |  |       coef SRAM |
   | column ==> pins |  | decoder, unpacker   |  | pins <== column |
   |                 |  | FIFO, summary       |  |                 |
   |                 |  | pin registers       |  |                 |
   +-----------------+--+---------------------+--+-----------------+
                          sum_  fit_  smp_ lanes 0..7, clk, scan

.. list-table::
   :header-rows: 1

   * - Partition
     - Size (um)
     - Position
     - Orientation
   * - tile 0
     - 1130 x 990
     - north-west
     - R0
   * - tile 1
     - 1130 x 990
     - north-east
     - MY
   * - tile 2
     - 1130 x 990
     - south-west
     - R0
   * - tile 3
     - 1130 x 990
     - south-east
     - MY
   * - spine (top logic and sample SRAMs)
     - 1000 x 2000
     - centre, full height
     - part of the top

The plain channels between partitions are at most 20 um, so the width is
1130 + 20 + 1000 + 20 + 1130 = 3300 um and the height is 990 + 20 + 990 =
2000 um.

SRAM placement
--------------

Both macros have all signal pins on Metal2 along one long edge, which is the
south edge in R0, and their supply pins on Metal4. Every macro faces its logic.

In the spine the four sample SRAMs form two facing pairs at the north end,
away from the pin edge. SRAM 0 (R0) faces SRAM 1 (MX) across a valley that
holds feeders 0 and 1, and SRAM 2 (R0) faces SRAM 3 (MX) across a valley that
holds feeders 2 and 3. A sample SRAM is 784.48 um wide, so a 1000 um spine
leaves about 108 um on each side. That is a vertical routing corridor of about
95 um plus the macro halo. A corridor gives about 390 vertical tracks on Metal2
and Metal4 (pitch 0.48 um), because nothing but a few Metal4 tracks crosses a
macro. Only the unpacker's write bus passes a pair, in the corridors. Below the
pairs the spine holds, from north to south, the record merge, the two map
banks and the cluster network near the die centre, then the configuration
decoder, the unpacker, the output FIFO, the summary stage and the pin
registers.

In a tile the four coefficient SRAMs form a column along the tile's outer edge
(west in R0), away from the tile's pins, which face the spine (east in R0).
The column holds two facing pairs. SRAMs 0 (R0) and 1 (MX) face across valley
0 with engines 0 and 1, and SRAMs 2 (R0) and 3 (MX) face across valley 1 with
engines 2 and 3. Each engine lies along the pin edge of its own SRAM, so the
192 coefficient bits that a tile reads per cycle never cross the tile. The
window, configuration and record logic lies along the tile's pin edge. In the
mirrored tiles the column is at the east edge and the macros are MY and R180.

Sizes
-----

The cell counts below are estimates. Each scan flop is taken at 63.5 um2
(sg13g2_sdfrbpq_1) and every other cell at about 11 um2, which gives an
average of about 20 um2 in the tile.

.. list-table::
   :header-rows: 1

   * - Item
     - Tile
     - Top
   * - SRAMs
     - 4 x 596.48 x 118.78 um = 0.283 mm2
     - 4 x 784.48 x 118.78 um = 0.373 mm2
   * - Planned cells
     - 26,000, about 4,500 of them flops
     - 30,000, about 8,000 of them flops (4,864 in the map)
   * - Cell area
     - 0.52 mm2
     - 0.75 mm2
   * - Logic region
     - 0.52 / 0.68 = 0.765 mm2 at 68% starting utilization
     - about 1000 x 1100 um = 1.1 mm2 below the SRAM pairs, about 68%
   * - SRAMs plus logic
     - 1.048 mm2 of 1.119 mm2 (1130 x 990 um), the rest for halos and the
       pin-edge keep-out
     - spine 1000 x 2000 um = 2.0 mm2
   * - Trial synthesis
     - 26,243 cells (4,714 flops), 0.437 mm2 of cells, placed in a tile of
       1107.84 x 990.36 um at 71.2% of the rows
     - 38,219 cells (10,464 flops), 0.778 mm2 of cells, placed at 59.5% of the
       logic region below the SRAM pairs

The top's estimate sits at the starting utilization, because the map's flops
are large, and the top placement run checks it. The 20 SRAMs take 1.51 mm2 of
the 6.6 mm2 die. The block's estimate is 4 x 26,000 + 30,000 = 134,000
cells. The outline stays under 7 mm2. If trial synthesis puts it over that,
ENGINES_PER_TILE goes to 2.


Power grid
==========

Metal1 and Metal5 both run horizontally, so TopMetal1 is the only vertical
layer of the grid. The standard cells take their supply from Metal1 rails.

In the tile, vertical TopMetal1 straps are tied to the rails by via stacks.
Metal5 straps run over the SRAM column, cross the macros' Metal4 supply pins
(VDD!, VDDARRAY! and VSS!) and join the TopMetal1 straps. The TopMetal1 straps
are the tile's supply pins. They are placed symmetrically about the tile's
vertical centre line, so a mirrored tile keeps them at the same places and
both orientations land on the die's strap pitch.

The top draws TopMetal1 straps at the same pitch over the whole die, where they
coincide with the tiles' pins, and Metal5 straps in the spine. The block uses
no TopMetal2, which belongs to the chip. The strap pitch and width are pending
the grid design.

The static IR drop target is 3% per rail, shared as 1.5% in the tile and 1.5%
in the top. A tile's current reaches its TopMetal1 pins through the top's
grid, so a cell in a tile sees the top's drop at the tile pin plus the tile's
own drop. The two are in series and add, so each level gets half.


Tile port budgets
=================

Every tile port is registered on both sides of the boundary. The tile is
closed against an input delay and an output delay of 4.0 ns at its ports,
relative to its clk pin. The longest tile wire in this floorplan runs from the
feeder valley of SRAM pair 2/3 to the middle of a southern tile's pin edge, and
is about 1.2 mm long. The figures below are slow-corner estimates from the
kit's Liberty and the router's signal-wire RC.

.. list-table::
   :header-rows: 1

   * - Input path (top register to tile port)
     - ns
   * - Clock arrival at the top register after the tile's clk pin (the top's
       tree balances it against the tile's insertion delay, estimate)
     - 1.0
   * - Clock to output of the top register (sg13g2_sdfrbpq_1 into 20 fF)
     - 0.42
   * - 1.2 mm of wire, four sg13g2_buf_4 stages of 300 um at 0.25 ns
     - 1.0
   * - 5% OCV on the above
     - 0.12
   * - Arrival at the tile port
     - 2.54
   * - Budget
     - 4.0
   * - Margin
     - 1.46

The period less the setup uncertainty is 6.666 - 0.2 = 6.466 ns, so the tile
keeps 2.466 ns for its own side of each port path. On the output side that
holds the tile's insertion delay (1.0 ns), the clock to output of its port
register (0.42 ns) and one buffer stage to the pin (0.25 ns), 1.67 ns in all
plus 5% OCV, which leaves about 0.7 ns. Both sides therefore keep at least
0.3 ns of margin when the levels are timed flat. The tile budgets are the
project's own and are not among the sign-off limits.
