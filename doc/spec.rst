=========================
ulexite-ctp specification
=========================

ulexite-ctp fits the pulse of every trigger cell of the calorimeter and counts
the clusters in the resulting hit map. The 128 cells form 8 theta rings by 16
phi columns, and cell c lies in ring c[6:4] and column c[3:0]
(c = 16 * ring + phi). The link hub on the south edge sends one word of eight
samples per cell every 512 cycles. The block fits every cell once per frame and
returns one 64-bit fit record per cell and one 64-bit summary per frame. It is
built in IHP SG13G2 for 166.7 MHz at the slow corner (1.08 V, 125 C).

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
variant at 2 engines with the define CTP_ENGINES_PER_TILE=2, which release 4.0
builds as the derivative ctp_e2 (section Release 4.0: two-engine derivative).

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
     - not used until release 4.0, then the derivative ctp_e2

Trial synthesis at 4 engines gave 26,243 cells per tile and 38,219 at the
top, 143,191 in all, against the planned 134,000. Release 3.0's netlists hold
4 x 25,785 + 38,306 = 141,446, buffers and ties included (runs
signoff-r30-tile and signoff-r30-top, see Sizes). At 2 engines the tiles
would hold about half their logic, about 90,000 cells in all, but the block
would deliver only half of the fit records per 1000 cycles that the sustained
workload must show. ENGINES_PER_TILE is therefore 4 in the full block, and 2
in the derivative, whose workload asks for 125 fits per 1000 cycles.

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
   * - First map write, threshold and cell mask copy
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
in its map-write cycle (S+98). Its hit is set when the record is not flagged,
its cell is not masked (see Cell mask) and its energy is at or above the
active threshold of ring c[6:4].

Threshold writes go to shadow registers. The first record of a frame (tile 0,
engine 0, slot 0) copies the shadow ring thresholds into the active set in its
own map-write cycle, before its hit is decided, so the first record already
uses the new set. In the same cycle the shadow pair threshold and the
VETO_QUIET bit of CONTROL are copied into the bank's own pair threshold and
veto condition. A frame therefore uses one set of ring thresholds, one pair
threshold and one veto condition, and the network uses those of the snapshot
bank. A write that reaches a shadow register in the cycle before
the copy is copied. One that reaches it in the copy's own cycle is not, and
waits for the copy of the next frame.

Each bank has a record count and a complete bit. Both are cleared by reset and
in cycle 0 of frame f+1 for bank f mod 2. Every record written increments the
count, and the complete bit is set when the count reaches 128. When
run_active(f) is 0 no record comes, the bank stays incomplete and no summary is
sent for frame f. A record dropped at the full FIFO is still written into the
map.

Cell mask
---------

The cell mask keeps chosen cells out of the map, with one bit per cell. You
write and read it through CELL_MASK_0 to CELL_MASK_2 (*ulexite-ctp interface*,
section Registers). It is held in ctp_cell_mask inside the map and, like the
ring thresholds, has shadow registers and an active copy.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Loads
     - Reset
   * - shadow 0
     - 48
     - on a write of CELL_MASK_0
     - 0
   * - shadow 1
     - 48
     - on a write of CELL_MASK_1
     - 0
   * - shadow 2
     - 32
     - on a write of CELL_MASK_2
     - 0
   * - active mask
     - 128
     - at the first record of a frame, from the three shadows
     - 0

The configuration registers decode a write of 0x0B to 0x0D in the same cycle
as a threshold write and pass all 48 data bits of the word with it, where a
threshold write carries only the low 20 bits. A read of these addresses
returns the shadow. A mask write therefore takes the path of a threshold
write, cycle for cycle, and the copy treats both alike. The first record of a
frame copies the shadow mask into the active mask in its map-write cycle and is
decided with the shadow mask, and the later records of the frame are decided
with the active one. The outcome of a write presented near the copy is given at
the ports in *ulexite-ctp interface*, section Ordering.

A record whose cell is masked is written into the map as no hit with energy 0,
so the network sees the cell as one without a hit. Its fit record leaves on the
fit stream unchanged. The mask select runs beside the threshold compare, from
the same record register, and clears the hit once, ahead of the buffer trees
that carry the entry data to the 256 bank entries. The mask adds no register
to the map-write path, so the frame schedule holds with it.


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
     - OR of the 16 pair flags, and with the snapshot bank's veto condition
       set, only when the cluster count is at most 2

A cluster is a hit cell whose west, north-west, north and north-east
neighbours are not hits. With the phi wrap every cell of a fully hit ring has a
hit west neighbour, so the pattern alone counts such a ring as no cluster. The
full-ring term adds it back when the previous ring is empty.

The veto condition of the snapshot bank is registered in stage 1 with the
pair threshold and applied to the registered count and pair flags of stage 3
in the stage that registers the veto. Stage 1 loads again only with the next
snapshot, a frame later, so the condition is still the snapshot's own three
cycles on. It adds no stage, and the summary latency is unchanged.

The network stays in the middle of the die, where the phi wrap and the
opposite sectors of each pair are local. It takes the snapshot to sum_data at
the port within the summary latency given under Events of one frame.


Reset
=====

rst_n is synchronous and active low, and it is the only reset. The top
registers it at the pin (stage 1) and passes it through two more registers
(stages 2 and 3) before its own logic. Each tile takes stage 2 and registers it
once at its port, so the logic in a tile sees the timing of stage 3.

Let R be the first cycle in which rst_n is high again at the pin. The sample
port ignores the words presented in reset up to cycle R+1 and accepts words
from cycle R+2 on. A configuration read presented in cycle R+2 is answered.

You must hold rst_n low for at least 4 consecutive cycles, which is the depth
of the reset pipeline plus one. Only then are the pin and all three stages low
in one common cycle, whatever state the pipeline started in. The pin registers,
the tiles and the top logic are then in reset together before any of them is
released.

Reset clears every control flop: counters, valid bits, state machines,
registers (to the reset values given in *ulexite-ctp interface*), the active
copies of the thresholds and the cell mask (to the reset values of their
shadows), arrival bits, complete bits and record counts, FIFO pointers, the
answer register and the read-busy bit. Datapath flops without a reset are used
only where no output depends on them before they are loaded. The contents of
the sample and coefficient SRAMs are kept. Old samples are never used,
because the arrival bits are cleared. The coefficients are not cleared, so you
load them once after power-up.

A reset in mid-traffic drops the samples, fits, records and summaries in
flight. No record or summary that started before the reset leaves after it,
and the block then waits for smp_sof again.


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
     - 6.000 ns (166.7 MHz)
     - operation and scan capture
   * - shift
     - 1
     - 40 ns (25 MHz)
     - scan shift

Both modes use a setup uncertainty of 0.2 ns, a hold uncertainty of 0.05 ns
and 5% OCV. Setup and hold are signed off at slow_1p08V_125C, and hold also at
fast_1p32V_m40C.

Clock tree
----------

Each level has its own tree. No tree cell drives more than 8 loads, because
the kit's fanout limit also holds on clock nets. The tile's tree is built with
400 um between buffers, which kept its insertion delay about 0.7 ns below that
of a 200 um tree. The top's tree counts each tile's clk pin with the insertion
delay of the tile's timing view, so it reaches the tile pins early by that
delay and the registers of both levels see the clock at about the same time.
Only the root of the top's tree has wide spacing, because spaced lower levels
overflowed the corridors beside the SRAM stack.

After the tree is built, each SRAM's clock pin is moved from its leaf to a
buffer of its own that taps a net higher up the same branch, so that the SRAM
is clocked ahead of the registers around it, by about 0.7 ns in the tile and
0.4 ns at the top. The read then has that much more of the period, and the
SRAM's inputs that much less (section Release 3.0: 166.7 MHz, SRAM clocks).

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Clock sinks
     - 4,786
     - 10,736 (flops, SRAMs and the four tile clk pins)
   * - Tree buffers and levels
     - 917, of them 4 SRAM clock buffers, 9 to 10 levels
     - 3,207, of them 4 SRAM clock buffers, 6 levels to the tile clk pins and
       15 to 20 to the registers, clock gates included
   * - Latency at the placed tree, slow corner
     - 1.62 to 1.75 ns
     - 0.93 to 2.74 ns
   * - Arrival at the routed tree, slow corner
     - the mean arrival in the row below
     - 0.92 to 0.99 ns at the tile clk pins, 2.670 to 3.132 ns at the
       registers
   * - Mean arrival at the port registers, slow, typical, fast
     - 1.69, 1.06, 0.69 ns
     - *ulexite-ctp integration notes*, section Clock
   * - Skew, slow corner
     - 0.153 ns
     - 0.439 ns
   * - Skew at the port registers, slow corner (limit 0.5 ns)
     - 0.054 ns
     - *ulexite-ctp integration notes*, section Clock
   * - Largest clock slew, typical corner (limit 150 ps)
     - 90 ps
     - 64 ps

The figures are those of release 3.0. Release 4.0 balances the top's tree on
trial global routes, which gives the full top 2.467 ns of mean latency and
0.350 ns of skew at slow and the derivative's top 2.100 and 0.345 ns
(signoff-r40-top and signoff-r40-e2-top, section Clock tree of the top under
Release 4.0). The latency at the placed tree comes
from the clock tree stage of each level in run r30-e, before the SRAM clocks
were moved. The tree buffers and levels come from reading the routed trees of
r30-e, with ``make top-clock-tree`` at the top and the same script on the
tile, and the routed top's arrivals from ``make top-clock-tree``. The other
figures come from the sign-off runs signoff-r30-tile and signoff-r30-top. The
top's tree reaches the tile clk pins 1.7 to 2.2 ns before the top's own
registers. The tile's tree aims at a slew of 0.15 ns at the register clock
pins, which costs fewer tree cells and less power than the kit's aim (run
record *Workload power*), so its largest clock slew is above the top's. The
run record *Closure at 6.000 ns* compares both trees with release 2.1's and
gives the lead of every SRAM clock on the final layouts.

Scan
----

Scan is full and mux-based. Each tile has four chains (scan_in[3:0] and
scan_out[3:0]) and the top has 16 (scan_in[15:0] and scan_out[15:0]). Top chain
4t+j runs through chain j of tile t and then through a segment of top flops,
so the 16 chains are equal in length. The scan ports are declared in the
RTL and the outputs are tied to 0 until scan insertion, so the tile's LEF and
its RTL agree. The chains are stitched by location after a first placement.

.. list-table::
   :header-rows: 1

   * - Chain
     - Tile flops
     - Top flops
     - Length
   * - tile chains 0 and 1
     - 1,196
     - 0
     - 1,196
   * - tile chains 2 and 3
     - 1,195
     - 0
     - 1,195
   * - top chains 4t and 4t+1, t = 0 to 3
     - 1,196
     - 670
     - 1,866
   * - top chains 4t+2 and 4t+3, t = 0 to 3
     - 1,195
     - 671
     - 1,866

The lengths in the table are those of release 3.0's final netlists (run
r30-c), as their chain orders in the hand-off list them. The tile cuts its
serpentine into chains that differ by one flop at most, and the top gives each
of its flops to the chain that is shortest with its tile part, so every top
chain has the same length. A full load of every chain takes 1,866 shift
cycles, or 75 us in shift mode. Every flop of both levels is on a chain
(counts under Sizes), the 256 flops of the cell mask included.

Clock gates and SRAM wrappers
-----------------------------

Clock gates are instances of ctp_clock_gate, which wraps sg13g2_slgcp_1 and
drives its test enable (SCE) from scan_en, so every gate is open while scan
shifts. At the top they gate the large register groups that load on an
enable: the map bank entries, the FIFO entries, and the shadow and active
registers of the thresholds and the cell mask. The cell mask has four gates,
one for each shadow register and one for the active mask. The gates of the
threshold and cell mask registers also open while reset is asserted, because
these registers take the synchronous reset through their gated clock.

In the tile every register that holds between loads is behind a gate. Only
52 of its 4,782 registers take every clock edge: reset_n, win_valid_q,
cfg_valid_q, answer_pipe, rec_valid and rec_loaded, and in each engine the
read controls of ctp_fit_control (sram_read, sram_write, read_valid,
read_first and read_decide), read_q, sums_valid, the three valid bits of the
bin decision and record_valid. A gated register loads at the edge that ends a
cycle in which its gate's enable is high, exactly as a register with that
load enable would. Where the register has a reset, its gate also opens in
reset. Each enable is a register output or a short function of registers,
because the gate sits higher in the clock tree than its registers and sees
the edge earlier. The two gates of the window and configuration ports are the
exception. They take the port's valid pin. With the outside shares of 3.65 ns
(win_valid) and 2.90 ns (cfg_valid), these paths keep 0.99 ns and 1.62 ns of
setup slack at the slow corner (signoff-r30-tile).

The gates of each engine are listed below, with instance paths under
g_engine[e].u_engine.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Registers
   * - u_window.g_staging[j].u_gate
     - word_valid and word_index = j
     - staging word j
   * - u_window.u_tag_gate
     - tag_valid
     - staged_tag
   * - u_window.u_active_gate
     - start
     - active window and active_tag
   * - u_window.u_select_gate
     - read_valid
     - selected
   * - u_window.u_sample_gate
     - capture_valid (valid_pipe[0])
     - sample
   * - u_control.u_delay_gate
     - reset, tag_valid or delay not 0
     - delay
   * - u_control.u_count_gate
     - reset, start or running
     - running and count
   * - u_control.u_state_gate
     - reset, start or decision_valid
     - bin, iterations and family
   * - u_control.u_address_gate
     - start, read_valid, decision_valid, coef_read or coef_write
     - sram_address
   * - u_sram.u_capture_gate
     - read_q
     - read_data
   * - u_dot_product.u_pipe_gate
     - reset, read_valid or any bit of valid_pipe
     - valid_pipe, first_pipe and decide_pipe
   * - u_dot_product.u_partial_gate
     - valid_pipe[1]
     - partial_low and partial_high of the three multipliers
   * - u_dot_product.u_product_gate
     - valid_pipe[2]
     - product of the three multipliers
   * - u_dot_product.u_sum_gate
     - valid_pipe[3]
     - the three accumulators
   * - u_decision.u_stage1_gate
     - sums_valid
     - stage1_negative, stage1_positive and stage1_magnitude
   * - u_decision.u_stage2_gate
     - stage1_valid
     - stage2_negative, stage2_positive and stage2_above
   * - u_decision.u_stage3_gate
     - stage2_valid
     - decision_repeat and next_bin
   * - u_result.u_sequence_gate
     - reset, slot_end or active
     - active and count
   * - u_result.u_slot_gate
     - slot_end
     - slot_tag, slot_bin and slot_iterations
   * - u_result.u_final_gate
     - active and count = 4
     - final_a, final_magnitude, final_negative, energy_round and
       pedestal_round
   * - u_result.u_divider.u_gate
     - load or step of the divider
     - remainder and quotient bits
   * - u_result.u_record_gate
     - active and count = 30
     - record

The tile's own gates are these:

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Registers
   * - u_win_gate
     - win_valid (pin)
     - win_engine_q, win_index_q, win_tag_q and win_samples_q
   * - u_cfg_gate
     - cfg_valid (pin)
     - cfg_write_q, cfg_broadcast_q, cfg_engine_q, cfg_addr_q, cfg_data_q
       and cfg_tag_q
   * - u_write_data_gate
     - cfg_valid_q and cfg_write_q
     - write_data
   * - u_answer_gate
     - cfg_valid_q and not cfg_write_q
     - answer_engine and answer_tag
   * - u_record_gate
     - reset, merged_valid or rec_loaded
     - rec_data[62:0]

The first and decide bits of the dot product's read pipeline are set only
together with their valid bit, so the pipeline holds zeros while its gate is
closed and sums_valid, which stays on the clock, falls after the last
decision. rec_loaded is merged_valid delayed by one cycle without a reset.
The record register is therefore also clocked in the cycle after each word,
in which merged_data is zero unless another word follows, and rec_data reads
zero between records.

At the top, the register groups that hold their value between loads are gated
as well, and only counters, pointers, valid bits and other registers that can
change in most cycles take every edge of clk. A gate sits earlier in the clock
tree than its registers, so its enable must settle before that earlier edge.
Every enable is therefore taken from registers through short logic, with one
exception. The sample port's gates take smp_valid straight from its pin, and
that path lies within the port's input budget. fit_ready reaches no gate,
because it selects the load of fit_data inside that register. A gate whose
registers have a reset also opens while rst_n is low, so that the synchronous
reset reaches them.

The table lists the top's gates that cover these groups. A gate of the form
g_x[k] stands for one instance for each value of k.

.. list-table::
   :header-rows: 1

   * - Gate instance
     - Enable
     - Registers
   * - u_ingest.u_port.u_control_gate
     - smp_valid at the pin
     - pin_sof, pin_type, pin_cell
   * - u_ingest.u_port.g_lane[k].u_gate, k = 0 to 7
     - smp_valid at the pin
     - pin_data[16k+15:16k]
   * - u_ingest.u_port.u_data_gate
     - data_load
     - accept_data, accept_cell, accept_slot, accept_family
   * - u_ingest.g_tile[g].u_feeder.u_frame_gate
     - last cycle of the feeder's frame phase, or reset
     - fit_run, fit_frame
   * - u_ingest.g_tile[g].u_feeder.u_window_gate
     - window position 0, or reset
     - current_valid, current_engine, current_cell, current_older,
       current_newer, current_complete, current_family, current_parity and
       the same tag_* registers
   * - u_ingest.g_tile[g].u_feeder.u_stage1_gate
     - read_now
     - stage1_index, stage1_engine
   * - u_ingest.g_tile[g].u_feeder.u_stage2_gate
     - stage1_valid
     - stage2_index, stage2_engine
   * - u_ingest.g_tile[g].u_feeder.u_data_gate
     - stage2_valid or tag_send, or reset
     - win_data, win_engine, win_index
   * - u_record_merge.g_port[t].u_gate
     - rec_valid of tile t at its pin
     - port data register of tile t (63 bits)
   * - u_record_merge.u_merged_gate
     - any port_valid
     - merged_data
   * - u_cell_map.g_bank[b].g_ring[r].u_gate
     - record_valid for bank b and ring r
     - the 16 entry gates of ring r in bank b
   * - u_cell_map.g_bank[b].g_ring[r].g_cell[c].u_gate
     - record_cell[3:0] = c, on the ring gate's clock
     - the entry of cell 16r + c in bank b (hit and energy)
   * - u_cfg_regs.g_error[i].u_gate, i = 0 to 6
     - error event i or its clear, or reset
     - error_count[i]
   * - u_out_fifo.u_answer_gate
     - answer_load
     - answer_data
   * - u_out_fifo.u_output_gate
     - FIFO not empty, or reset
     - fit_data
   * - u_summary.u_data_gate
     - result_valid, or reset
     - sum_data

The registers behind these gates that have no reset are read only together
with a valid bit that is reset. The accepted cell, slot and family load with
the accepted data, because every word that the port accepts has passed
data_load in the cycle before. When you add a register group to the top, give
it a gate in the same way, with an enable taken from registers.

Some datapaths are also kept still while they are not in use. The
configuration decoder reads the pin word as 0 in every cycle without a
configuration word, so sample words do not toggle the decoder, the read-back
multiplexer or the inputs of the tile port and shadow registers. The FIFO
entries take the answer register only in the cycle that pushes it and the
held merged record otherwise, so their inputs change only when a record
arrives.

The SRAMs sit behind the wrappers ctp_sram_sample (256 x 64) and ctp_sram_coef
(256 x 48). A wrapper ties A_DLY to 1, A_BM to all ones and every BIST input
to 0. It enables the memory (A_MEN) only for a read or a write and never while
scan_en is high. ctp_sram_sample also holds the data inputs (A_DIN) at 0 except
in its own write cycles, because one write bus passes all four sample SRAMs and
a macro's data inputs draw power on every toggle, enabled or not. The
slow-corner clock-to-output of both macros is about 5.3 ns of the 6.000 ns
period, so the wrapper captures the read data in a flop placed at the macro's
pins and nothing else lies on that path, and each macro is clocked ahead of
the tree (section Release 3.0: 166.7 MHz). An engine reads the 16 words of one
bin for each iteration of a fit and nothing for an incomplete window, and
every word read feeds all three accumulators, so no coefficient read goes
unused.


Floorplan
=========

The die is a rectangle with its long side to the south, derived under Die.
It is built from the tile's outline and the spine between the two tile
columns. Every top pin is on the south edge of the spine, facing the hub.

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
     - Lower-left corner (um)
     - Orientation
   * - tile 0
     - (0, 1047.06)
     - R0
   * - tile 1
     - (2200.00, 1047.06)
     - MY
   * - tile 2
     - (0, 0)
     - R0
   * - tile 3
     - (2200.00, 0)
     - MY
   * - spine (top logic and sample SRAMs)
     - (1086.72, 0)
     - part of the top

Every tile has the outline derived under Tile outline. The spine has the
width derived under Die and the full height of the die.

Tile outline
------------

The tile's height is fixed at 270 rows of 3.78 um, which with a margin of one
row at the top and bottom gives 1028.16 um. Its width follows from release
1.0's synthesized netlist, so that the logic fills the rows beside the SRAM
column at the starting utilization of 68%:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Logic cells after synthesis
     - 439,999 um2
   * - Growth when every flop becomes its scan twin
     - 69,397 um2
   * - Logic region at 68%
     - (439,999 + 69,397) / 0.68 = 749,112 um2
   * - SRAM column with halos, less the valley rows
     - 330,119 um2
   * - Core width
     - (749,112 + 330,119) / 1020.60 = 1057.45 um, rounded up to 1057.92 um
       on the 0.96 um grid
   * - Tile width
     - 1057.92 + 2 x 4.80 = 1067.52 um

Die
---

The channel between the two tile rows is 5 rows (18.90 um). The spine must
hold a sample SRAM (784.48 um) and a corridor of at least 145 um on each side,
so it needs at least 1074.48 um. The east tiles start at the next multiple of
the 100 um strap pitch after the west tile, two channels and that spine:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Value (um)
   * - West edge of the east tiles
     - ceil((1067.52 + 2 x 18.90 + 1074.48) / 100) x 100
     - 2200.00
   * - Die width
     - 2200.00 + 1067.52, rounded up to the 0.48 um site
     - 3267.84
   * - Die height
     - 2 x 1028.16 + 18.90
     - 2075.22
   * - Spine
     - 1086.72 to 2180.64, on the site grid inside the channels
     - 1093.92 wide
   * - Channels beside the spine
     - west and east
     - 19.20 and 19.36

Because the east tiles start on the strap pitch and the tile's straps are
symmetric about its centre line, the mirrored tiles keep their straps on the
die's pitch. The die is 6.78 mm2, under the limit of 7 mm2, and its ratio is
1.575:1.

SRAM placement
--------------

Both macros have all signal pins on Metal2 along one long edge, which is the
south edge in R0, and their supply pins on Metal4. Every macro faces its logic.

In the spine the four sample SRAMs form two facing pairs at the north end,
away from the pin edge. The stack starts at x = 1238.40 um, on an edge of the
global router's 7.2 um grid. A routing cell that an SRAM edge splits counts
as partly blocked, and such cells overflowed at the corners of the pairs.

.. list-table::
   :header-rows: 1

   * - Sample SRAM
     - Lower-left corner (um)
     - Orientation
     - Pins face
   * - u_ingest.g_tile[0].u_sram
     - (1238.40, 1954.26)
     - R0
     - south, valley 0
   * - u_ingest.g_tile[1].u_sram
     - (1238.40, 1701.00)
     - MX
     - north, valley 0
   * - u_ingest.g_tile[2].u_sram
     - (1238.40, 1572.48)
     - R0
     - south, valley 1
   * - u_ingest.g_tile[3].u_sram
     - (1238.40, 1319.22)
     - MX
     - north, valley 1

The valley of each pair is planned at 36 rows (136.08 um) and holds its two
feeders. After the macros are set on the rows, 134.48 um lie between the facing
edges, and the backs of SRAMs 1 and 2 are 9.74 um apart. The corridors beside
the stack are 151.68 um on the west and 157.76 um on the east. They carry the
unpacker's write bus past the pairs and the wires between the feeders and the
tiles. Below the stack, which ends at y = 1319.22 um, the spine holds from
north to south the record merge, the two map banks and the cluster network near
the die centre, then the configuration decoder, the unpacker, the output FIFO,
the summary stage and the pin registers.

The reviewed plan's corridors were narrower still (*ulexite-ctp design review*,
finding R5). With corridors of 134 um and valleys of 30 rows, the top's global
route overflowed by 1,091 tracks, 142 horizontal and 47 vertical of them beside
the SRAM pairs. About 420 nets crossed each valley mouth against about 315
tracks. They were the read data of SRAMs 2 and 3 on the way to the feeders and
the arrival and family bits with their multiplexers, which the placer had put
in the valleys and corridors. The west corridor carried 277 nets against about
286 vertical tracks, because a TopMetal1 strap's via stack blocks more than
half of the tracks of the routing cell in which it stands. The corridors were
therefore planned at 145 um, the valleys widened to 36 rows, and the router's
layer capacity adjusted by zone, with more Metal2 and Metal3 kept in the
corridors and valleys than over the spine's logic. In run r30-e the top's
global route has no overflow beside the SRAM pairs and one track of overflow
elsewhere, which the detailed router clears (no router violation in
signoff-r30-top).

In a tile the four coefficient SRAMs form a column along the tile's outer edge
(west in R0) at x = 4.80 um, away from the tile's pins, which face the spine
(east in R0).

.. list-table::
   :header-rows: 1

   * - Coefficient SRAM
     - Lower-left corner (um)
     - Orientation
     - Pins face
   * - g_engine[0].u_engine.u_sram
     - (4.80, 3.78)
     - MX
     - north, valley 0
   * - g_engine[1].u_engine.u_sram
     - (4.80, 385.14)
     - R0
     - south, valley 0
   * - g_engine[2].u_engine.u_sram
     - (4.80, 524.16)
     - MX
     - north, valley 1
   * - g_engine[3].u_engine.u_sram
     - (4.80, 905.52)
     - R0
     - south, valley 1

Engines 0 and 1 lie in valley 0 and engines 2 and 3 in valley 1, each along
the pin edge of its own SRAM, so the 192 coefficient bits that a tile reads
per cycle never cross the tile. Each valley is 262.58 um high, and the backs
of SRAMs 1 and 2 are 20 um apart in the middle of the tile. The window,
configuration and record logic lies along the tile's pin edge. The tile's
signal pins are on Metal3 on the east edge, at a pitch of 2.52 um with 12.6 um
between groups, in a column centred on the tile's height (clk at y = 798.84 um,
rec_data[63] at y = 229.32 um). In the mirrored tiles the column is at the
east edge and the macros are MY and R180.

Sizes
-----

The tile's planned size is the estimate made before synthesis, with each scan
flop at 63.5 um2 (sg13g2_sdfrbpq_1) and every other cell at about 11 um2. The
top's planned size is its synthesized count at 4 engines per tile: the first
estimate of 30,000 cells, with about 8,000 flops, was 7,389 cells short. Cells
are counted as the sign-off command counts them, without SRAMs, tiles,
buffers and tie cells. The built figures are those of release 3.0, from the
synthesis and layouts of run r30-e and their sign-off runs signoff-r30-tile
and signoff-r30-top. The planned top predates the cell mask and VETO_QUIET.
The mask adds 256 flops and 4 clock gates to the top's cell map and its write
decode and read-back to the configuration registers, and VETO_QUIET adds 4
flops.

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
     - 37,389, 10,468 of them flops
   * - Synthesized cells
     - 25,378 (4,782 flops, 105 clock gates) and 407 buffers and ties,
       0.440 mm2
     - 37,570 (10,728 flops, 365 clock gates) and 736 buffers and ties,
       0.793 mm2
   * - Logic region
     - 0.749 mm2 of rows beside the SRAM column, derived under Tile outline
     - 1.407 mm2 of rows below the SRAM stack
   * - Placed
     - 0.537 mm2 of cells, 71.7% of the logic region
     - 0.810 mm2 of cells, 57.6% of the logic region (57.6% of the whole
       spine)
   * - Routed, after the ECO stage
     - 30,716 cells, 0.552 mm2, 73.7% of the logic region
     - 55,502 cells, 1.104 mm2
   * - Outline
     - 1.098 mm2, derived under Tile outline
     - spine 2.270 mm2, derived under Die

The top's cells by unit were counted on release 1.0's RTL, which had no cell
mask, and were not counted again for releases 2.0 and 3.0. They come from
release 1.0's synthesis with every module kept and optimized across their
borders (``make top-synth-modules``), which gives the same total as the flat
netlist.
The cluster network holds almost half of them, in the energy adders of its 32
sector sums and the 25-bit total and in the cluster count, and the flops
exceed the first estimate by 2,468, most of them in the ingest path (unpacker,
sample SRAM ports and feeders) and the output FIFO.

.. list-table:: Cells of ctp_top by unit, release 1.0
   :header-rows: 1

   * - Unit
     - Cells
     - Of them flops
   * - Cluster network
     - 17,970
     - 1,174
   * - Ingest (sample port, unpacker, sample SRAM ports, feeders)
     - 8,232
     - 2,096
   * - Cell map
     - 6,513
     - 5,252
   * - Output FIFO
     - 2,781
     - 1,167
   * - Configuration registers
     - 948
     - 390
   * - Record merge
     - 516
     - 321
   * - Summary
     - 298
     - 65
   * - Reset pipe and top-level glue
     - 131
     - 3
   * - Top
     - 37,389
     - 10,468

The tile's utilization rises above the starting 68% with the port buffers
and the timing repair at placement, and with the clock tree, the hold
buffers, the routing repair and the ECO stage's hold buffers after it. The
top's logic region stays below 68% because its height follows the tiles. In
release 3.0 the block holds 4 x 25,378 + 37,570 = 139,082 synthesized cells
against the planned 141,389. The 20 SRAMs take 1.51 mm2 of the die.


Workload power
==============

The specification's power goals hold on the bench's sustained workload at
the typical corner (typ_1p20V_25C, mode func, the whole run): at most
19.3 mW for the tile and at most 104.7 mW for the top with each tile counted
at its own run's figure. The table gives every release that was measured.
Release 1.1's figures are those that this plan starts from, and the run
record *Workload power* breaks each release down by unit and class.

.. list-table:: Workload power at typ_1p20V_25C, mW
   :header-rows: 1

   * - Release
     - Runs
     - Tile
     - Top
     - Top's own cells
   * - 1.1 at 150 MHz
     - release-tile-2, release-mask
     - 22.70
     - 123.24
     - 32.44
   * - 2.0 at 150 MHz
     - signoff-r2-tile, signoff-r2-top
     - 13.04
     - 69.50
     - 17.35
   * - 3.0 at 166.7 MHz
     - signoff-r30-tile, signoff-r30-top
     - 14.90
     - 78.89
     - 19.30
   * - Goal
     -
     - 19.3
     - 104.7
     -

Where the power goes
--------------------

In release 3.0 the registers and the clock tree take 65% of the tile
(signoff-r30-tile). The registers' clock pins draw 3.49 mW, their data
2.83 mW and the clock buffers and gates 3.29 mW, against 2.66 mW in the
coefficient SRAMs and 2.62 mW in the logic and its buffers. The multipliers
are still the largest unit, at 4.01 mW. Of the top's own 19.30 mW
(signoff-r30-top), the clock buffers and gates take 5.75 mW and the sample
SRAMs 4.00 mW. Against release 2.0 the top's own cells grew by 11.2%, as the
clock did, and the tile by 14.3%. The tile's excess is its clock tree, which
was built again at 6.000 ns with one more ungated level before the first
gates and larger buffers, and grew from 2.57 to 3.29 mW.

Release 1.1, from which the power changes below start, spent 79% of the tile
in registers and the clock tree. At 150 MHz a register that takes every clock
edge draws about 6 uW at typ, and its share of the clock tree (one leaf buffer
for eight registers) about 1.6 uW more. A register behind a gate that is
mostly closed draws about 0.8 uW. In release 1.1, 1,658 of the tile's 4,781
registers took every edge and drew 10.1 mW, and the 3,123 behind gates drew
2.5 mW. The largest group was the multipliers' two stages (864 registers,
5.3 mW), which computed in every cycle although the accumulators take a
product only while a coefficient read is in flight, 23% of the cycles on the
workload, because most fits end after their first iteration. At the top, the
pin registers of the sample port and of the tiles' record ports, the output
and answer registers, the summary register, the error counters and parts of
the feeders took every edge although they load once in 4 to 512 cycles.

Power changes
-------------

Each change gates registers that hold between loads with a clock gate
(ctp_clock_gate). The enable is the condition under which the register takes
new data in the cycle before its load edge, so it is often the valid one
stage ahead of the register's own. The estimates take the figures above, each
group's load rate on the workload, and 3.3 uW for each new gate, which
clocks in every cycle.

.. list-table::
   :header-rows: 1

   * - Change
     - Registers and enable
     - Cause
     - Estimated saving
   * - T1 multiplier stages
     - partial products on valid_pipe[1], product on valid_pipe[2], in
       ctp_dot_product
     - 864 registers clocked each cycle, used in 23% of cycles
     - 4.5 mW per tile, 1.1 of it in the tree
   * - T2 bin decision stages
     - stage 1 on sums_valid, stage 2 on stage1_valid, stage 3 on
       stage2_valid; the three valid registers stay ungated
     - 184 registers used in 3 cycles an iteration
     - 1.0 mW per tile
   * - T3 window select and fit result registers that hold between loads
     - selected on read_valid, sample on valid_pipe[0]; the fit control's
       read strobes stay ungated, because they are written in every cycle
     - about 300 registers, 2.0 mW
     - 0.7 mW per tile
   * - T4 tile port data registers
     - window data on win_valid, configuration on cfg_valid, record data on
       the merged record's valid, each at the port
     - 187 registers, 1.2 mW, loading in 31%, 1% and 6% of cycles
     - 0.6 mW per tile
   * - P1 sample port pin registers
     - pin data on smp_valid at the port; accept_data is gated already
     - 157 registers, a word every 4 cycles
     - 0.6 mW
   * - P2 record merge registers
     - port_data of tile g on rec_valid of tile g, merged_data on any
       port_valid
     - 316 registers, 2.1 mW
     - 1.6 mW
   * - P3 output, answer and summary data registers and the error counters
     - fit_data on the FIFO pop, answer_data on the answer's load, sum_data
       on the summary's valid, each counter on its increment or clear
     - 304 registers, 1.9 mW
     - 1.4 mW
   * - P4 feeder registers that hold between window reads
     - on the feeder's own read valid
     - 237 registers, 1.4 mW
     - 0.7 mW
   * - P5 clock tree share of P1 to P4
     - the leaf buffers behind the new gates
     - about 120 leaf buffers clocked in every cycle
     - 1.0 mW

The tile is estimated at 22.7 - 6.8 - 0.1 for the new gates = 15.8 mW
against 19.3 mW, and the top at 4 x 15.8 + 32.4 - 5.3 = 90.3 mW against
104.7 mW. Release 2.0 made these changes and measured the figures in the
table above, and the run record *Workload power* gives each change's own
saving. Every coefficient read is used by the fit (the earlier iterations
feed the bin decision and the last one the result), and an incomplete window
makes no reads, so the SRAMs' accesses stay as they are. The clock tree is
rebuilt on the gated design with no larger buffers than slew and skew need.

Rules for gated registers
-------------------------

The following rules hold for every clock gate, and the design review's power
rows test them.

* A register behind a gate loads at the edge that ends a cycle in which the
  gate's enable is high, exactly as a register with that load enable would.
* Every enable inside a level is a register output or a short function of
  register outputs, so that it settles well before the edge at the gate,
  which sits higher in the tree than its registers. A port's own valid (and
  fit_ready) may enable that port's data registers, and that path is timed as
  a port path with the gate's earlier clock.
* A gated register with a reset has the reset in its gate's enable, so that
  the reset acts while the gate would be closed.
* Every gate's test enable is scan_en, so that every gate is open while scan
  shifts, and every module with a gate has a scan_en input. In capture a gate
  follows its functional enable.
* No control output depends on a gated register before its first load, and a
  data output keeps the value that the interface states while its valid is
  low.


Power grid
==========

Metal1 and Metal5 both run horizontally, so TopMetal1 is the only vertical
layer of the grid. The standard cells take their supply from Metal1 rails
0.44 um wide.

.. list-table::
   :header-rows: 1

   * - Layer
     - Tile
     - Top
   * - Metal1
     - rails on every row
     - rails on every row of the spine
   * - Metal5
     - straps 2.0 um wide at a 10 um pitch over each SRAM
     - 24 pairs of straps 2.0 um wide on row centres, every 14 rows
       (52.92 um) from y = 32.13 um to 20 um below the SRAM stack, and
       straps 3.0 um wide at a 40 um pitch over each sample SRAM
   * - TopMetal1
     - straps 4.0 um wide at a 100 um pitch per net, VDD on x = 533.76 +
       100k um (11 straps) and VSS 50 um from each VDD (10 straps)
     - the tile's straps continued at the same width and pitch over the
       whole die, which are the block's supply pins (positions in
       *ulexite-ctp integration notes*, section Power)
   * - Vias
     - stacks from Metal1 to TopMetal1 where a rail crosses a strap, Metal4
       to Metal5 at the SRAM pins, Metal5 to TopMetal1
     - stacks from Metal1 to TopMetal1 one cut wide, Metal4 to Metal5 at the
       SRAM pins, Metal5 to TopMetal1

In the tile, VDD lies on the vertical centre line and the straps repeat every
50 um, alternating VDD and VSS. The pattern is symmetric
about that line, so a mirrored tile keeps VDD on VDD. The TopMetal1 straps are
the tile's supply pins. The Metal5 straps cross the SRAMs' Metal4 supply pins
(VDD!, VDDARRAY! and VSS!) and join the TopMetal1 straps above them.

The top draws its TopMetal1 straps over the tiles on the tiles' own pin
shapes, 22 VDD and 20 VSS columns, and continues them at the same pitch
across the channels and the spine. The via stacks in the spine are one cut
wide, so that each blocks few of the Metal2 to Metal4 tracks of the routes
that cross it. The Metal5 straps over the sample SRAMs give VDD! and VDDARRAY!
each a VDD strap in either orientation. One pair of the spine's Metal5 straps
lies in the channel between the tile rows. The block draws no TopMetal2, which
belongs to the chip.

The static IR drop target is 3% per rail, shared as 1.5% in the tile and 1.5%
in the top. A tile's current reaches its TopMetal1 pins through the top's
grid, so a cell in a tile sees the top's drop at the tile pin plus the tile's
own drop. The two are in series and add, so each level gets half.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD drop
     - VSS drop
     - Power
   * - release 2.0's tile sign-off run (signoff-r2-tile)
     - 0.025% (0.30 mV)
     - 0.026% (0.31 mV)
     - 13.04 mW
   * - release 2.0's top sign-off run (signoff-r2-top)
     - 0.38% (4.54 mV)
     - 0.32% (3.85 mV)
     - 69.50 mW, each tile at the power of the tile's run
   * - release 3.0's tile sign-off run (signoff-r30-tile)
     - 0.049% (0.59 mV)
     - 0.041% (0.49 mV)
     - 14.90 mW
   * - release 3.0's top sign-off run (signoff-r30-top)
     - 0.534% (6.41 mV)
     - 0.369% (4.42 mV)
     - 78.89 mW, each tile at the power of the tile's run

Both drops are static, with the power of the sustained workload at the typical
corner, and the SRAMs' share of that power rests on their Liberty models. The
tile's run feeds every TopMetal1 pin shape of the tile with an ideal supply.
The top's run feeds the block only at the feed points where the chip's
TopMetal2 straps cross the top's TopMetal1 straps (see *ulexite-ctp
integration notes*, section Power).


Tile port budgets
=================

Every tile port is registered on both sides of the boundary. The tile is
closed against an input delay and an output delay at its ports, counted from
the mean clock arrival at its port registers. At 6.000 ns each group of ports
has its own outside share, derived from the flat paths under Release 3.0:
166.7 MHz, section Tile port budgets at 6.000 ns. The shares are the project's
own and are not among the sign-off limits, but the tile's sign-off
configuration holds its constraints to them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside share (ns)
   * - win_*
     - 3.65
   * - cfg_*
     - 2.90
   * - rst_n, scan_en
     - 4.15
   * - scan_in
     - 4.40
   * - rec_*
     - 3.00
   * - scan_out
     - 2.95

Releases 1.0 to 2.1 gave every port 4.0 ns of the 6.666 ns period. The
longest tile wire in this floorplan runs from the feeder valley of SRAM pair
2/3 to the middle of a southern tile's pin edge, and is about 1.2 mm long.


Release 5.0: memory BIST
========================

Release 5.0 adds an at-speed memory BIST of every SRAM to both products, on a
new spin of all four levels at 6.000 ns. The test, its registers and the cases
that can meet it are given in *ulexite-ctp interface*, section Memory BIST.
This section gives the structure, the budgets and the outlines.

Controllers
-----------

One controller, ctp_sram_bist, serves the SRAMs of each tile (four in
ctp_tile, two in ctp_e2_tile) and one serves the four sample SRAMs of the top.
A controller holds the test's step (background, element, address and the
read or write half of a step), the entry and exit sequence, and for each of
its SRAMs the fail flag and the background, element and address of the first
miscompare. The tile's controller sits beside the tile's configuration
registers at its pin edge, and the top's beside the sample SRAM stack. Every controller's
flops lie behind clock gates that open only while a test runs, at its start
and in reset, so an idle controller draws leakage only.

Each SRAM wrapper holds its own data generator and comparator beside the
macro's pins. The controller sends the address, the BIST memory enable,
write and read, the BIST select, the block of functional accesses, and four
class bits that give the value of the word's even and odd bits, two for the
write and two, delayed to the compare, for the read. The wrapper builds
A_BIST_DIN from the first two. For a compare, it checks the functional
capture register of A_DOUT against the other two, with an
AND and a NOR tree per class in place of 48 or 64 XOR gates, and returns one
fail bit. No second 48- or 64-bit register is added and no wide bus leaves
the wrapper. Only the address, a few control bits and the fail bits travel,
and each tile's status stays in the tile, where its BIST command on the cfg
port reads it (*ulexite-ctp interface*, section Tile ports). No tile port is
added, so the tile port budgets of section Tile port budgets at 6.000 ns
stand.

The controller runs each step in a fixed order. It blocks the functional
accesses of its SRAMs one cycle before it raises the BIST select, and raises
the BIST memory enable one cycle after the select. On every exit, a reset
included, the memory enable falls first, the select one cycle later and the
block one cycle after that. Under the synchronous reset the select flop
therefore loads the memory enable's old value, and the block flop the
select's, instead of clearing at once. Four cycles of reset at the pin
(section Reset) take all three to 0 in that order in the top and in every
tile. scan_en forces both BIST enables low at once in the wrapper, which is
the one exception. The contents and status are then undefined until a reset
and a new test.

A simulation assertion in each wrapper checks this rule at the macro's pins
in every run: A_BIST_EN changes only in a cycle in which A_MEN and A_BIST_MEN
are low before and after the change, unless scan_en is or was high.

Macro clock
-----------

A_BIST_EN switches the macro's clock from A_CLK to A_BIST_CLK and has no
timing arc. A_BIST_CLK is tied to the net of A_CLK, so the switch changes no
clock edge and the BIST inputs are timed to the same early clock as the
functional inputs (section SRAM clocks of releases 3.0 and 4.0). Every tap
and lead step of the flow moves both pins together, and the lead checks read
both. A_DOUT is timed from A_CLK only, and its capture register is the same
in both modes.

An A_BIST_EN edge launched by a controller flop reaches the macro after the
flop's clock-to-output and the wire, which is after the macro's own edge (the
lead is 0.5 to 0.8 ns) and well before the next one. Because A_MEN and A_BIST_MEN are low in the
cycles around the change and both clock pins carry the same edge, the macro
sees no access while its clock source changes.

The BIST inputs are launched by controller flops at the tile's pin edge or
beside the top's stack and reach every SRAM within the cycle. Their setup is
the period less the lead, the macro's setup and the wire. On the routed
layouts of this release (``make sram-paths``) the least BIST setup slack at
slow is 1.400 ns in the full tile (A_BIST_MEN), 2.156 ns in the full top,
3.520 ns in the derivative's tile and 1.536 ns in its top. Their hold at
fast gains the lead on top of the flop's own delay and keeps at least 0.122
ns.

Functional pins
---------------

The BIST multiplexer lies inside the macro in front of the array, so the test
reaches the array and the BIST port only. Scan cannot observe the functional
pins either, because they end at the macro. Each functional pin therefore has
a functional check, given as a procedure in *ulexite-ctp integration notes*,
section Production test of the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - SRAMs
     - Pins
     - Check
   * - coefficient
     - A_ADDR[7:0]
     - write word W to address 0 and its complement to address 2^k, for
       k = 0 to 7, then read all nine back, and repeat with the words
       swapped; a stuck address bit makes two of them one word
   * - coefficient
     - A_DIN[47:0], A_BM[47:0], A_MEN, A_WEN, A_REN
     - the same reads, since W and its complement set every data bit both
       ways; a data or mask bit stuck at 0, or an enable stuck at 0, loses a
       write or a read
   * - sample
     - A_ADDR[7:0], A_DIN[63:0], A_MEN, A_WEN, A_REN
     - known-answer fits, where every cell, ring slot and half-word carries
       its own samples, so that a stuck address bit aliases two of them and a
       stuck data bit changes a sample; the fit records and summaries are
       compared with the model's

Some stuck pins change no result and no check can see them. A_MEN or A_REN
stuck at 1 makes the macro enable itself or read through on a write, but the
capture register loads only after a read, so nothing reaches a fit or an
answer. A_BM is tied to all ones, so a mask bit stuck at 1 changes nothing.
Data bits 15:12 of each 16-bit lane of a sample word are written but never
read by the feeders, so a stuck A_DIN bit there has no effect on a fit. The
BIST still tests those bits of the array. The known-answer pattern must set
each of the 12 sample bits both ways in every cell, ring slot and half-word,
with coefficients for which a change of one sample bit changes a record.

Area budgets
------------

The BIST must fit the outlines that the limits allow, at the full block's
rules. A full tile of 270 rows keeps its width at the starting utilization
of 68% while its logic and scan growth stay under 509,723 um2. A tile up to
1087.72 um wide keeps the east tiles at 2200 um, and its rows hold about
14,700 um2 more. The spine must also keep both corridors of the SRAM stack
at 145 um with the stack on the global router's 7.2 um gcells, which holds
only up to a tile width of 1080.96 um and leaves about 10,000 um2. The
derivative's top keeps its east tiles at 2000 um while its spine logic
stays under 782,201 um2 (a spine of 1245.60 um on the site grid at 37%),
which leaves 12,141 um2 over release 4.0's 770,060 um2. The derivative's
tile has room to spare, since its width was set by its straps.

Synthesis gives these parts (flops counted at the scan flop's 63.5 um2):

.. list-table::
   :header-rows: 1

   * - Part
     - Flops
     - Area (um2)
   * - controller with four SRAMs (tile of ctp_tile, and each top)
     - 88
     - 7,857
   * - controller with two SRAMs (tile of ctp_e2_tile)
     - 62
     - 6,094
   * - generator and comparator of a coefficient SRAM
     - 0
     - 428
   * - generator and comparator of a sample SRAM
     - 0
     - 528

With the command decode and the status answer, the BIST adds about 9,900
um2 to the full tile and 7,100 um2 to the derivative's tile, and about
11,000 um2 to each top with the register decode. The controller counts its
steps with one 13-bit count and decodes the background, element and address
of a failing read from the count three steps back, so it needs no pipeline
of tags. A counter of refused starts of its own would have added about
1,500 um2 at the top, which the derivative's spine could not hold, so a
refused start counts in ERR_COEF_BUSY.

Outline
-------

The outlines are derived again from this release's synthesis with the rules
of sections Tile outline and Release 4.0 Outline. Release 4.0's outline is
kept wherever those rules still hold.

.. list-table::
   :header-rows: 1

   * - Level
     - Logic after synthesis (um2)
     - Flops
     - Clock gates
     - BIST (um2, scan flops counted)
   * - ctp_tile
     - 450,439
     - 4,871
     - 110
     - about 9,900
   * - ctp_e2_tile
     - 233,339
     - 2,579
     - 58
     - about 7,100
   * - ctp_e2_top (spine logic as the floorplan reads it)
     - 780,762
     - 
     - 
     - about 11,000

The full tile's logic and its growth to scan flops (450,526 + 70,704 um2 as
the floorplan reads them) need a logic region of 766,515 um2 at 68%. At
release 4.0's height of 270 rows that makes the tile 1084.80 um wide. The
west edge of the east tiles stays at 2200 um, but the spine between the
channels is then 1076.64 um, and no position of the SRAM stack on the
global router's 7.2 um gcells leaves both corridors at 145 um (148.80 and
143.36 um, or 141.60 and 150.56 um). At 271 rows the SRAM valleys keep their
rows, the column grows, and the tile is 1082.88 um wide with the same
result. At 272 rows the valleys take one row each and the tile is 1077.12
um wide.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Value (um)
   * - Tile height
     - 272 rows in the core and one row above and below
     - 1035.72
   * - Tile width
     - ceil((766,515 + 330,119) / 1028.16 / 0.96) x 0.96 + 2 x 4.80
     - 1077.12
   * - West edge of the east tiles
     - ceil((1077.12 + 2 x 18.90 + 1074.48) / 100) x 100
     - 2200.00
   * - Die
     - 2200.00 + 1077.12 on the 0.48 um site, by 2 x 1035.72 + 18.90
     - 3277.44 x 2090.34
   * - Spine
     - 1096.32 to 2180.64
     - 1084.32 wide
   * - SRAM stack
     - x = 1245.60 on the gcell grid
     - corridors 149.28 and 150.56

The tile is 1.116 mm2 (ceiling 1.13 mm2) and the die 6.851 mm2 (under 7
mm2) at 1.568:1. The south pins move with the spine's centre, 4.80 um east
of release 4.0's (*ulexite-ctp pin order*).

The derivative's tile keeps 716.16 x 839.16 um. Its logic with the BIST
would fill 68% of the rows at about 682 um, under the width that its straps
set. Its top keeps 2716.32 x 1697.22 um, because its spine logic (780,762
um2) needs a spine of 1243.31 um at 37%, under the 1245.60 um that the east
tiles at 2000 um leave.

Scan, spares and power
----------------------

The controllers' flops join the chains, which are balanced again at both
levels. The full tile's four chains hold 1,217 and 1,218 flops and each of
the full top's 16 chains 675 to 677 of its own, 1,894 in all at most; the
derivative's hold 644 and 645, and 659 to 661, 1,305 at most (runs scan-r50
and scan-r50-e2). Spares stay at
about 1% of each level's cells (1.08%, 1.07%, 1.03% and 1.01% of ctp_tile,
ctp_top, ctp_e2_tile and ctp_e2_top). The workload takes 14.64 and 77.29 mW
in the full tile and top, and 8.40 and 48.30 mW in the derivative's
(runs signoff-r50-tile to signoff-r50-e2-top), of which the BIST 0.013 to 0.028 mW per level. With no test running,
a controller's clock gates are closed and its outputs still, so the workload
power rises only by the controllers' leakage and the gates' own clock pins,
well under 1% of each level. The comparator trees still toggle on every
functional read, about 0.2 mW in the block. During a test every SRAM is
accessed in every cycle, about three times a workload's coefficient SRAM
activity and 2.7 times its sample SRAM activity, near 150 mW of SRAM power
in the full block. The static IR drop during a test is not measured. The test is not a
workload and has no power goal, and the sign-off's IR drop is taken at the
workload's activity.


Release 4.0: two-engine derivative
==================================

Release 4.0 adds a second product, ctp_e2, built from the same RTL with two
fit engines per tile. It suits a chip that accepts a 16-sample slide and wants
the smaller die. Its levels are ctp_e2_tile and ctp_e2_top, and every view,
configuration and build folder carries those names, so that no view of the
derivative can be taken for the full block's. The full block stays the first
product and is built and signed off from the same commit.

Product
-------

You build the derivative with two defines. CTP_E2 names the levels, and
CTP_ENGINES_PER_TILE=2 sets ENGINES_PER_TILE (see Sizing parameter). The top
instantiates its tile with no parameter override, as for the full block. In
make, PRODUCT=e2 selects the derivative's names, defines and folders, and
PRODUCT=full (the default) the full block's.

.. list-table::
   :header-rows: 1

   * - Item
     - Full block
     - Derivative
   * - Engines (per tile)
     - 16 (4)
     - 8 (2)
   * - Frame, slots per engine
     - 512 cycles, 8
     - 1,024 cycles, 16
   * - SRAMs
     - 20 (16 x 256x48, 4 x 256x64)
     - 12 (8 x 256x48, 4 x 256x64)
   * - Fit records per 1,000 cycles
     - 250.0
     - 125.0

Function, ports, south-edge pin order, clock, modes, uncertainties, OCV, port
budgets at the top, layers, IR drop and summary latency are the full block's.
The differences at the ports are given in *ulexite-ctp interface*.

Synthesis
---------

Both levels were synthesized at 6.000 ns before the outline was drawn
(make PRODUCT=e2 tile-synth top-synth):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - Cell area without macros (um2)
   * - ctp_e2_tile
     - 13,053
     - 2,516
     - 55
     - 226,251
   * - ctp_e2_top
     - 36,823
     - 10,473
     - 365
     - 771,293
   * - ctp_tile (release 3.0)
     - 25,789
     - 4,782
     - 105
     - 439,576
   * - ctp_top (release 3.0)
     - 38,314
     - 10,728
     - 365
     - 792,591

The derivative's tile holds a little over half of the full tile's logic, and
its top about 97% of the full top's, because the sample SRAMs, feeders, cell
map and cluster network do not depend on the engine count.

Outline
-------

The outline follows the full block's rules. The tile starts at 68%
utilization, the channels are 5 rows (18.90 um), the die is a rectangle near
1.6:1 with its long side south, and the spine is at least a sample SRAM and
its two 145 um corridors wide. The tile's height is chosen so that the die
comes out near 1.6:1, and its width then follows from the logic:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Tile height
     - 222 rows of 3.78 um, 220 of them in the core: 839.16 um
   * - Logic, and its growth to scan flops
     - 226,290 + 36,520 um2
   * - Logic region at 68%
     - 386,486 um2
   * - SRAM column (one facing pair) with halos, less the valley rows
     - 160,475 um2
   * - Width from the logic
     - 668.16 um
   * - Tile width
     - 716.16 um
   * - Tile area
     - 0.601 mm2 (limit 0.66 mm2)

At 668.16 um the rows east of each SRAM held a VDD strap and no VSS strap, so
the grid generator added a short VSS strap there. The tile's straps are its
supply pins and must be symmetric about its centre line for the mirrored
tiles, so the width is the least above 668.16 um on the core's 0.96 um grid
that puts a strap of each supply in those rows (VDD at x = 658.08 um and VSS
at x = 708.08 um). The logic that fills 68% of the rows at 668.16 um fills
61.6% of them at this width, and the floorplan check takes 61.1% as its lower
bound for this tile. After placement and repair the rows are 65.0% full.

The full top's spine carries its netlist's logic (792,591 um2) at 35% of its
area, and its placed and repaired cells at 49%. A spine of 1074.48 um, the
least that the SRAM and its corridors need, would give the derivative's logic
(770,060 um2 of cells as the floorplan reads them) 45% of its area, so the
floorplan widens a spine where the logic would take more than 37% of it. The
full block's spine is unchanged by that rule.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Value (um)
   * - Die height
     - 2 x 839.16 + 18.90
     - 1697.22
   * - Spine, at least
     - max(1074.48, 770,060 / 0.37 / 1697.22)
     - 1226.27
   * - West edge of the east tiles
     - ceil((716.16 + 2 x 18.90 + 1226.27) / 100) x 100
     - 2000.00
   * - Die width
     - 2000.00 + 716.16, rounded up to the 0.48 um site
     - 2716.32
   * - Spine
     - 735.36 to 1980.96
     - 1245.60 wide, corridors 229.44 and 231.68

The die is 4.610 mm2 (limit 4.7 mm2) at 1.600:1.

Floorplan
---------

The tile keeps the full tile's arrangement with one facing pair. Engine 0's
SRAM lies at the bottom of the west edge (MX) and engine 1's at the top (R0),
both with their pins toward the valley between them, where the engines sit.
The pins are on the east edge in the full tile's groups and order, centred on
the tile's height. The top places the four tiles in the die's corners with
their pin edges toward the spine, the sample SRAM stack at the north end of
the spine with the full top's valleys (136.08 um), and the sample port,
feeders, cell map and cluster network in the spine below and beside it. The
305 south pins keep the hub's order, the full block's pitch of 2.88 um and
its gaps of 8 pitches between groups, so that one hub edge serves both
products. They run from x = 886.08 um to x = 1830.72 um, centred on the
spine, 275.52 um west of the full block's (*ulexite-ctp pin order*).

SRAM clocks
-----------

Each SRAM is clocked ahead of its read flops as in the full block, with the
same targets on the placed tree. Routing added 0.1 to 0.4 ns to release
3.0's leads, so in both products the ECO stage now holds each lead to a
window on the routed layout, timed on the sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Level
     - Window (ns)
     - Reason, from release 3.0's sign-off
   * - Tile
     - 0.6 to 0.8
     - read slack is the lead less 0.18 to 0.23 ns, and address and control
       keep over 3.5 ns less the lead, so 0.6 ns keeps 0.37 ns on the read
   * - Top
     - 0.5 to 0.7
     - read slack is the lead less 0.11 to 0.32 ns, address and control setup
       0.95 to 1.94 ns less the lead, so the window keeps 0.18 ns on the read
       and 0.25 ns on those inputs

Where a lead lies outside its window, the stage moves that SRAM's clock
buffer to another net up or down its branch or to another size (sg13g2_buf_4,
8 or 16), with the slew at A_CLK held to the tile's tree aim (0.15 ns) or to
the largest that release 3.0's top signed off (0.375 ns). It then routes the
changed nets, extracts again and stops the flow if any lead is still outside.
The leads of the final layout are checked once more (make tile-sram-leads and
top-sram-leads, whose bad cases fail on a window of 0.20 to 0.25 ns).

Clock tree of the top
---------------------

The top's tree is balanced on the placement estimate of its wires, which
takes every wire straight. The SRAM stack blocks both vertical routing layers
across its width, so the stack's branch came out 0.16 ns late after routing
in release 3.0 and set the top's skew (0.440 ns at slow). The SRAM leads did
not set it. After its timing repair the tree step now routes the design
globally and makes the cells of the latest branch one size larger, highest
first, keeping each size only where the skew on those routes falls by more
than 2 ps. The run record *Clock skew of the top* gives the reading and the
runs.

Tile port budgets
-----------------

The tile keeps the full tile's port shares (see Tile port budgets at 6.000
ns), since the ports, the feeders and the record merge are the same RTL.
``make PRODUCT=e2 tile-port-budgets`` split the derivative's flat paths at
slow (signoff-r40-e2-top with signoff-r40-e2-tile) by the same rule, and
every share lies in the range that they leave:

.. list-table::
   :header-rows: 1

   * - Group
     - Outside, worst (ns)
     - Inside, worst (ns)
     - Range for the share (ns)
     - Share (ns)
   * - win
     - 1.771
     - 1.027
     - 2.071 to 4.773
     - 3.65
   * - cfg
     - 0.943
     - 1.004
     - 1.243 to 4.796
     - 2.90
   * - rst_n
     - 2.302
     - 0.889
     - 2.602 to 4.911
     - 4.15
   * - scan_in
     - 4.020
     - 1.190
     - 4.320 to 4.610
     - 4.40
   * - rec
     - 1.559
     - 1.124
     - 1.859 to 4.676
     - 3.00
   * - scan_out
     - 1.566
     - 1.650
     - 1.866 to 4.150
     - 2.95

scan_in keeps the least room, 0.08 ns above the outside part and its 0.3 ns
margin, as in the full block.

Power grid and feed points
--------------------------

The tile's TopMetal1 straps are 4 um wide every 100 um per net, VDD on the
tile's centre line (x = 358.08 um) and VSS half a pitch away, so VDD lies at
x = 58.08 + 100k um and VSS at x = 8.08 + 100k um in both the tile and the
die. The chip's TopMetal2 grid of the full block (VDD at y = 100 + 200k um,
VSS 100 um above) gives 27 x 8 = 216 VDD and 28 x 8 = 224 VSS feed points,
which scripts/feed_points writes from the top's grid.

Scan and spares
---------------

The tile has four chains of 629 flops, and each of the top's 16 chains passes
one tile chain and 654 or 655 of the top's flops, at most 1,284 in all.
Spares are about 1% at each level: the tile has 137 cells and 46 ties in 13
groups (1.07%), with a group at each engine's control, and the top 372 cells
and 124 ties (1.03%). The derivative's corridors are 84 and 87 um wider than
the planned 145 um, so each gets two spare groups in that part beside the
stack, which the grid's columns would miss.

Power estimate
--------------

Release 3.0's tile takes 14.90 mW and its top's own cells 19.29 mW (78.89 mW
with four tiles). The derivative's tile holds 51% of the full tile's cells
and its top 96% of the full top's, which gives about 7.5 mW per tile and
18.5 mW for the top's own cells, 48.5 mW in all. The limits are 9.0 and 56.0
mW.

Release 3.0: 166.7 MHz
======================

Release 3.0 is the block's faster speed grade. It keeps release 2.1's
function, pins, pin order and outlines, and closes both levels at 6.000 ns
(166.7 MHz) in operation. Shift stays at 40 ns, and every other target of this
document holds as written. The plan below follows the run record *Timing
study at 6.000 ns*, which timed release 2.1's layouts at the new period before
anything changed.

Study
-----

At 6.000 ns release 2.1 fails only setup in operation at the slow corner.
Hold at both corners and both modes at every level still pass, and no
failing path crosses a tile pin.

.. list-table::
   :header-rows: 1

   * - Group
     - Level
     - Endpoints
     - WNS (ns)
     - TNS (ns)
     - Fixed by
   * - SRAM read, coefficient SRAMs
     - tile
     - 192
     - -0.207
     - -17.00
     - clock structure
   * - Logic depth and gated-branch skew, multiplier, dot product, bin
       decision
     - tile
     - 96
     - -0.326
     - -12.07
     - synthesis, placement and repair at 6.000 ns
   * - Read-back of CONTROL from the core reset register, through the veto
       ECO's spare cells
     - top
     - 1
     - -0.432
     - -0.43
     - synthesis of the RTL with the change, no spare cells on the path
   * - SRAM read, sample SRAMs
     - top
     - 12
     - -0.047
     - -0.41
     - clock structure
   * - Gated-branch skew and wire, cluster network, feeders, sample port
     - top
     - 12
     - -0.069
     - -0.35
     - placement and repair at 6.000 ns

The address and control setup of the SRAMs, the port budgets and the clock
between tile and top form no failing group.

RTL
---

No pipeline stage is added, so the schedule constants of ctp_pkg and every
cycle figure of sections Frame schedule and Fit engine stay as release 2.1
has them. The slot keeps its three iterations of 16 coefficient reads with the
8-cycle turnaround between them, in which a read word passes the capture
flop, two multiplier stages and the accumulator, and the bin compare decides
the next bin. Up to two bin moves therefore still fit in a slot, and the
iterative divider still runs after slot cycle 63 and overlaps the next slot.
The map snapshot is still taken at T_last + 2 and the summary reaches the
port 5 cycles later, against the limit of 6. Throughput stays at one fit per
engine per 64-cycle slot.

The paths that fail in the multiplier, the dot product and the bin decision
carry 4.8 to 5.2 ns of logic. Release 2.1's tile netlist was mapped and
repaired for 6.666 ns, and the same RTL mapped, placed and repaired for
6.000 ns closes them, as the placed tile shows (+0.38 ns at the placed
tree, run r30-c). No stage is split. The only RTL change is in
ctp_cfg_regs, where run and veto_quiet share one register block with one
write enable. The read-back of CONTROL that fails in release 2.1 ran through
the ECO's spare cells from the core reset register. In release 3.0 that
logic is synthesized from the RTL with the rest of the top, and the worst
path from the reset registers (u_reset_pipe, into the read-back answer of
u_out_fifo) keeps +0.813 ns at slow on r30-e's final top.

SRAM clocks
-----------

The SRAM read is 5.26 to 5.40 ns from A_CLK to A_DOUT at the slow corner for
the 256x48 SRAM (5.15 to 5.29 ns for 256x64), 5.52 to 5.67 ns with the 5%
late derate, and the capture flop (sg13g2_sdfrbpq_1) needs 0.34 ns of setup.
With a balanced tree the tile's reads missed by up to 0.21 ns and the top's by
0.05 ns. Each SRAM's A_CLK is therefore taken off its leaf after the tree is
built and driven by a sg13g2_buf_8 of its own, placed beside the driver of a
net higher up the same branch, whose input taps that net. The wire to the
SRAM then loads the new buffer's net and not the tree's.

Running A_CLK earlier by a lead d adds d to the read path and to the hold of
the SRAM's address, data and control inputs, and takes d from their setup and
from the hold of the read data at the capture flops. With a balanced tree the
tile's SRAM inputs kept over 3 ns of setup, and the top's write data and read
enable kept 0.70 ns. The lead is therefore chosen for each level.

.. list-table::
   :header-rows: 1

   * - Level
     - Target lead (ns)
     - Least lead (ns)
     - Reason
   * - Tile
     - 0.7
     - 0.6
     - reads short by 0.21 ns, inputs over 3 ns of setup
   * - Top
     - 0.4
     - 0.3
     - reads short by 0.05 ns, write data and read enable 0.70 ns of setup

The lead is the arrival at the read data's capture flops less the arrival at
A_CLK. Every net of the clock's polarity up the branch is tried in turn, each
timed on the placed tree with the new buffer in place, and the net whose lead
lies nearest the target, at least the least lead, is kept. Leaves left
without loads are removed. The leads and the SRAM paths of the final layouts
are given in the run record *Closure at 6.000 ns*.

Scan capture uses the same clocks. In shift mode the period is 40 ns, so the
early SRAM clock is small against it, and the SRAMs hold no scan flop. The
capture flops of the read data are on the chains as before.

Tile port budgets at 6.000 ns
-----------------------------

The tile's ports keep their registers on both sides. The timing study split
each flat path through a tile pin into the part outside the tile and the part
inside, both counted from the tile's mean register clock arrival. A group's
share is supported where its outside part plus 0.3 ns of margin fits under it
and its inside part fits in what it leaves of 5.8 ns. Each share lies midway
in that range, so that the tile and the top keep the same room.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside part (ns)
     - Inside part (ns)
     - Supported shares (ns)
     - Outside share (ns)
   * - win_* (input)
     - 2.323
     - 1.133
     - 2.62 to 4.67
     - 3.65
   * - cfg_* (input)
     - 0.963
     - 1.304
     - 1.26 to 4.50
     - 2.90
   * - rst_n and scan_en (input)
     - 3.328
     - 1.151
     - 3.63 to 4.65
     - 4.15
   * - scan_in (input)
     - 3.949
     - 1.271
     - 4.25 to 4.53
     - 4.40
   * - rec_* (output)
     - 1.562
     - 1.612
     - 1.86 to 4.19
     - 3.00
   * - scan_out (output)
     - 1.584
     - 1.821
     - 1.88 to 3.98
     - 2.95

These shares replace the 4.0 ns outside share of release 2.1. That share
still fitted the sample, configuration, reset and record ports, but not
scan_in, whose outside part already carries the top's 2.7 ns input budget, and
not scan_out, whose inside part took more than the 1.8 ns that 4.0 ns left.

Floorplan, placement and tree
-----------------------------

The outlines, SRAM places, pins and power grid stay as release 2.0 drew them.
Both levels are synthesized, placed, repaired and routed again at 6.000 ns
with the settings of release 2.0, apart from the SRAM clocks, the tile's port
shares and the chains. Spare cells are
placed again at about 1% of each level's logic cells. The tile's chains are
cut to lengths that differ by one flop at most, and the top gives each of its
flops to the chain that is shortest with its tile part, so the 16 chains of
the top differ by one flop at most.

Power
-----

Dynamic power grows with the clock. Release 2.0's workload figures scaled by
6.666 / 6.000 give about 14.5 mW for the tile and 77.2 mW for the top, against
the goals of 19.3 mW and 104.7 mW. The sign-off runs of release 3.0 give 14.90
mW and 78.89 mW, and the run record *Workload power*, section Release 3.0,
breaks them down by unit.


Release 2.1: veto ECO
=====================

Release 2.1 adds the quiet condition of the veto (VETO_QUIET, *ulexite-ctp
interface*, section Registers) to release 2.0's top as a change in the metal
and via layers below Metal5 only, from the spare cells that release 2.0
placed. Every cell keeps its master, place and orientation, the fill and tap
cells and the power grid stay, and Via4, Metal5, TopVia1 and TopMetal1 keep
every shape. The tile is unchanged, and its layout, views and sign-off are
release 2.0's.

RTL change
----------

The configuration registers hold the shadow of VETO_QUIET beside run, loaded by
the same CONTROL write and cleared by the same synchronous reset, and read it
back as bit 1 of CONTROL. The map copies it into each bank's veto condition at
the bank's first record, in the register beside the bank's pair threshold and
under the same clock gate. The cluster network registers the snapshot bank's
condition in stage 1 with the pair threshold, and stage 4 registers the veto as
the OR of the stage 3 pair flags, and, with the condition set, only when the
stage 3 count is at most 2. That adds four registers and no pipeline stage.

Cells and nets
--------------

The change takes 22 spares, 4 flops and 18 gates, and joins them to release
2.0's nets at these points:

* The shadow's load select is run's own CONTROL write select, active high
  (``_23610_``), its data a buffered copy of word bit 25 (``net28080``), and
  its reset the active-high core reset beside run. The word's own data bit 1,
  which gates bit 25 with the word's valid, runs on Metal5 in every copy, and
  a CONTROL write implies that valid, so the ungated bit gives the same next
  state.
* The read-back ORs the shadow, where CONTROL is addressed (``_20738_``), into
  the answer register's bit 1 input, in the cycles where that register loads
  the register read value (``_20761_``). The register read value's own net runs
  on Metal5 and cannot be routed again.
* The bank copies take their data from the shadow through the reset gate, and
  their clocks from the leaves of the two bank gates. The snapshot select is
  the inverted snapshot bank that selects the pair threshold (``net6569``).
* The veto gate takes the OR of the pair flags (``_23080_``) and the stage 3
  count, and drives the stage 4 veto register's input.

A signal is always taken from a copy whose net has no wire on Metal5 or above
and a load to spare under the fanout limit of 8, since every net that the
change touches is routed again below Metal5. The spare flops' RESET_B pins go
to the nearest tie-high cell with a load to spare, because the design's reset
is synchronous. Each new flop enters a chain ahead of a flop on its own clock
leaf, so that the scan path into it sees the clock arrival that its old
successor's hold repair was made for, and among those on the chain with the
fewest top flops. The two bank copies sit on the bank gates' leaves, whose
flops are all on chain 0, so chain 0 takes both. The top's chain segments then
hold 670 to 673 flops (chain 0 673, chains 1 to 4 and 11 671, the rest 670),
and the longest chain grows from 1,867 to 1,869 shift cycles, 74.8 us at
25 MHz.

The tables below are written by ``scripts/eco_plan_tables`` from the ECO's
plan and net reports (``make top-veto``); figures are on the ECO's own
extraction at the slow, typical and fast corners in the functional mode, the
worst of the three.

.. Written by scripts/eco_plan_tables from the ECO's reports, from here

.. list-table::
   :header-rows: 1

   * - Role
     - Spare
     - Place (um)
     - Pins and nets
   * - veto_quiet
     - spare_sdfrbpq_10 (sdfrbpq_1)
     - 1647.84, 1168.02
     - CLK clknet_leaf_88_clk, SCE net23231, RESET_B net15625, D eco_veto_quiet_d, Q eco_veto_quiet
   * - load_mux
     - spare_mux2_20 (mux2_1)
     - 1637.76, 1168.02
     - A0 eco_veto_quiet, A1 net28080, S _23610_, X eco_veto_quiet_load
   * - load_inv
     - spare_inv_20 (inv_1)
     - 1608.00, 1164.24
     - A eco_veto_quiet_load, Y eco_veto_quiet_load_n
   * - reset_nor
     - spare_nor2_10 (nor2_1)
     - 1601.76, 1164.24
     - A eco_veto_quiet_load_n, B net5322, Y eco_veto_quiet_d
   * - read_nand
     - spare_nand2_18 (nand2_1)
     - 1711.68, 986.58
     - A _20738_, B eco_veto_quiet, Y eco_veto_read_select_n
   * - read_inv
     - spare_inv_18 (inv_1)
     - 1709.28, 990.36
     - A eco_veto_read_select_n, Y eco_veto_read_select
   * - read_or
     - spare_a21oi_9 (a21oi_1)
     - 1728.96, 990.36
     - A1 _20761_, A2 eco_veto_read_select, B1 _20799_, Y eco_veto_answer_n
   * - answer_inv
     - spare_inv_19 (inv_1)
     - 1713.60, 986.58
     - A eco_veto_answer_n, Y eco_veto_answer
   * - bank_inv
     - spare_inv_46 (inv_1)
     - 1606.08, 1035.72
     - A eco_veto_quiet, Y eco_veto_quiet_n
   * - bank_nor
     - spare_nor2_23 (nor2_1)
     - 1612.80, 1035.72
     - A eco_veto_quiet_n, B net5322, Y eco_veto_bank_d
   * - veto_quiet_bank0
     - spare_sdfrbpq_14 (sdfrbpq_1)
     - 1516.80, 718.20
     - CLK clknet_leaf_0__00876_, SCE net22751, RESET_B net17329, D eco_veto_bank_d, Q eco_veto_bank0
   * - veto_quiet_bank1
     - spare_sdfrbpq_8 (sdfrbpq_1)
     - 1339.20, 842.94
     - CLK clknet_leaf_0__00875_, SCE net22751, RESET_B net10715, D eco_veto_bank_d, Q eco_veto_bank1
   * - snapshot_mux
     - spare_mux2_28 (mux2_1)
     - 1499.52, 718.20
     - A0 eco_veto_bank1, A1 eco_veto_bank0, S net6569, X eco_veto_snapshot
   * - stage1_veto_quiet
     - spare_sdfrbpq_12 (sdfrbpq_1)
     - 1583.52, 374.22
     - CLK clknet_leaf_12__00537_, SCE net3040, RESET_B net17398, D eco_veto_snapshot, Q eco_veto_stage1
   * - count_nor_high
     - spare_nor2_17 (nor2_1)
     - 1608.00, 204.12
     - A u_cluster_net.stage3_count[6], B u_cluster_net.stage3_count[5], Y eco_veto_count_high
   * - count_nor_mid
     - spare_nor2_12 (nor2_1)
     - 1555.20, 374.22
     - A u_cluster_net.stage3_count[4], B u_cluster_net.stage3_count[3], Y eco_veto_count_mid
   * - count_nand
     - spare_nand2_34 (nand2_1)
     - 1609.92, 207.90
     - A eco_veto_count_high, B eco_veto_count_mid, Y eco_veto_count_upper
   * - count_aoi_low
     - spare_a21oi_12 (a21oi_1)
     - 1558.08, 370.44
     - A1 u_cluster_net.stage3_count[1], A2 u_cluster_net.stage3_count[0], B1 u_cluster_net.stage3_count[2], Y eco_veto_count_low_n
   * - count_inv_low
     - spare_inv_35 (inv_1)
     - 1611.84, 204.12
     - A eco_veto_count_low_n, Y eco_veto_count_low
   * - veto_oai
     - spare_o21ai_17 (o21ai_1)
     - 1617.60, 211.68
     - A1 eco_veto_count_upper, A2 eco_veto_count_low, B1 eco_veto_stage1, Y eco_veto_veto_allow
   * - veto_nand
     - spare_nand2_24 (nand2_1)
     - 1544.16, 374.22
     - A _23080_, B eco_veto_veto_allow, Y eco_veto_veto_n
   * - veto_inv
     - spare_inv_24 (inv_1)
     - 1553.76, 374.22
     - A eco_veto_veto_n, Y eco_veto_veto

.. list-table::
   :header-rows: 1

   * - Register
     - Spare
     - Clock leaf
     - Scan enable
     - RESET_B (tie-high)
     - Scan input from net
     - Ahead of
   * - veto_quiet
     - spare_sdfrbpq_10
     - clknet_leaf_88_clk
     - net23231
     - net15625
     - net28357
     - u_record_merge.merged_valid$_SDFF_PP0_
   * - veto_quiet_bank0
     - spare_sdfrbpq_14
     - clknet_leaf_0__00876_
     - net22751
     - net17329
     - u_cluster_net.stage1_pair_threshold[5]
     - u_cell_map.g_pair_threshold[0].value[1]$_SDFF_PP1_
   * - veto_quiet_bank1
     - spare_sdfrbpq_8
     - clknet_leaf_0__00875_
     - net22751
     - net10715
     - net27829
     - u_cell_map.g_pair_threshold[1].value[2]$_SDFF_PP1_
   * - stage1_veto_quiet
     - spare_sdfrbpq_12
     - clknet_leaf_12__00537_
     - net3040
     - net17398
     - u_cluster_net.stage1_pair_threshold[6]
     - u_cluster_net.stage1_frame[4]$_DFF_P_

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Wire (um)
     - Load (fF)
     - Slew (ns)
     - Setup slack (ns)
     - Hold slack (ns)
   * - eco_veto_answer
     - 2
     - 173.8
     - 40.8
     - 0.267
     - 0.234
     - 0.445
   * - eco_veto_answer_n
     - 2
     - 18.5
     - 6.0
     - 0.176
     - 0.234
     - 0.445
   * - eco_veto_bank0
     - 3
     - 228.5
     - 49.3
     - 0.323
     - 4.612
     - 0.256
   * - eco_veto_bank1
     - 3
     - 353.9
     - 71.7
     - 0.461
     - 4.346
     - 0.286
   * - eco_veto_bank_d
     - 3
     - 609.3
     - 133.0
     - 1.694
     - 2.055
     - 0.482
   * - eco_veto_count_high
     - 2
     - 4.9
     - 3.6
     - 0.102
     - 3.931
     - 0.556
   * - eco_veto_count_low
     - 2
     - 12.5
     - 5.5
     - 0.135
     - 3.443
     - 0.628
   * - eco_veto_count_low_n
     - 2
     - 222.0
     - 50.7
     - 0.674
     - 3.443
     - 0.628
   * - eco_veto_count_mid
     - 2
     - 221.7
     - 41.2
     - 0.543
     - 3.470
     - 0.626
   * - eco_veto_count_upper
     - 2
     - 12.7
     - 5.6
     - 0.130
     - 3.470
     - 0.556
   * - eco_veto_quiet
     - 5
     - 349.6
     - 86.9
     - 0.555
     - 3.272
     - 0.313
   * - eco_veto_quiet_d
     - 2
     - 50.0
     - 12.1
     - 0.200
     - 2.253
     - 0.423
   * - eco_veto_quiet_load
     - 2
     - 36.9
     - 8.6
     - 0.093
     - 2.253
     - 0.423
   * - eco_veto_quiet_load_n
     - 2
     - 7.6
     - 4.4
     - 0.051
     - 2.253
     - 0.423
   * - eco_veto_quiet_n
     - 2
     - 6.9
     - 4.6
     - 0.116
     - 3.272
     - 0.482
   * - eco_veto_read_select
     - 2
     - 22.4
     - 6.7
     - 0.078
     - 2.219
     - 0.473
   * - eco_veto_read_select_n
     - 2
     - 4.4
     - 3.5
     - 0.165
     - 2.219
     - 0.473
   * - eco_veto_snapshot
     - 2
     - 432.9
     - 93.1
     - 0.594
     - 3.485
     - 0.380
   * - eco_veto_stage1
     - 3
     - 716.4
     - 166.7
     - 1.050
     - 3.218
     - 0.455
   * - eco_veto_veto
     - 2
     - 159.7
     - 32.1
     - 0.218
     - 3.218
     - 0.419
   * - eco_veto_veto_allow
     - 2
     - 236.7
     - 52.8
     - 0.817
     - 3.218
     - 0.556
   * - eco_veto_veto_n
     - 2
     - 10.3
     - 5.2
     - 0.162
     - 3.218
     - 0.419

60 of release 2.0's nets are routed again: the longest is u_cluster_net.stage1_pair_threshold[6] with 682.4 um of wire, the least setup slack is 0.234 ns on _20799_ and the least hold slack 0.142 ns on u_cluster_net.stage1_pair_threshold[5].

.. to here

These are the nets that the change joins and the nets whose wires lay
within 0.5 um of a used spare's pins, which held no wires when release 2.0 was
routed. Six such nets run on Metal5 and are left as they are; the router
reaches the pins past them.

Routing
-------

Only the changed nets are routed, on Metal2 to Metal4, in a session of their
own in which every other wire within 40 um of their cells is held as special
wiring and the rest of the die is blocked. Their routes are then spliced into
the layout, whose every other line stays as release 2.0 wrote it. The stage
takes under a minute (``flow/top/eco_veto.tcl``,
``flow/top/eco_veto_route.tcl``, ``scripts/splice_nets``).


Release history
===============

Release 1.0 was routed and signed off from the RTL frozen at commit 117e320,
and the die and tile outlines derived under Die and Tile outline were fixed
with it. Release 1.1 first shipped the cell mask, as an ECO on release 1.0's
routed top with the tile unchanged. Its RTL change was held as a patch, so
that the frozen sources still rebuilt the signed-off layout, and the run
record *Cell mask ECO* describes how the change was placed, joined and
stitched. Releases 1.0 and 1.1 rebuild from commit c7fb570.

Release 2.0 is a new spin of both levels from the RTL with the cell mask in
it. The mask changes no logic of the tile, so the outlines stay as derived.
A figure of this document that names a run comes from release 2.0's runs,
unless its table or paragraph names an earlier release.

Release 2.1 adds VETO_QUIET to release 2.0's top as a metal-only ECO from its
spare cells (section Release 2.1: veto ECO), with release 2.0's tile. The
change stands in the RTL, and the top's layout was rebuilt from release 2.0's
RTL at commit b0f9f86 before the ECO, which the run record *Veto ECO*
describes. Release 2.1 rebuilds from its commit 6ba9391.

Release 3.0 is a new spin of both levels at 6.000 ns from the RTL with
VETO_QUIET in it (section Release 3.0: 166.7 MHz), in the same outlines. A
figure of this document that names a run r30 or a sign-off run of release 3.0
comes from it. Other figures are those of the release that their table or
paragraph names.

Release 4.0 adds the two-engine derivative ctp_e2 as a second product with its
own outline (section Release 4.0: two-engine derivative) and signs off the
full block again from the same commit, in release 3.0's outlines, with the
SRAM lead window, the removal of cells without loads and the top tree's
balance on trial global routes. A figure that names a run r40 or e2 comes
from it. Release 3.0 rebuilds from its commit 58e8704.

Release 5.0 adds the memory BIST of every SRAM to both products and spins
all four levels again from the same RTL (section Release 5.0: memory BIST).
The full tile takes 272 rows and 1077.12 um, so the full block's die and
south pins move, and the derivative keeps its outlines. A figure that names
a run r50 comes from it. Release 4.0 rebuilds from its commit f775c14.
