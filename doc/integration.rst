=============================
ulexite-ctp integration notes
=============================

ulexite-ctp is delivered as one hard block, ctp_top, which contains four
instances of the hardened tile ctp_tile. The block is a rectangle of about
3300 x 2000 um with its long side to the south. The link hub abuts that edge,
and every signal pin of the block lies there, in the order given in
*ulexite-ctp pin order*. The block draws its supply from its own TopMetal1
straps and uses no TopMetal2.


Hand-off views
==============

The Makefile builds every view of both levels from the repository. You
integrate ctp_top. The views of ctp_tile are needed only to time the two
levels flat or to check the tile on its own.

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
   * - SPEF
     - parasitics of the routed top
     - parasitics of the routed tile
   * - SDC
     - func and shift modes
     - func and shift modes
   * - Liberty
     - slow_1p08V_125C and fast_1p32V_m40C
     - slow_1p08V_125C and fast_1p32V_m40C

The kit characterizes the SRAM macros at a fast corner of 1.32 V and -55 C,
not -40 C. The block's fast-corner figures for paths into and out of the SRAMs
rest on that model.


Clock
=====

The block has one clock, clk, which it shares with the hub. It runs at
150 MHz (6.666 ns) in operation and at 25 MHz (40 ns) in scan shift. There is
no other clock and no asynchronous input. The block's clock tree balances the
top registers against the tiles' clock pins plus their internal insertion
delay. Its insertion delay at each corner is given in the block's Liberty.


Reset
=====

rst_n is synchronous and active low, and it is timed like a data input. You
must hold it low for at least 4 cycles. The sample port accepts its first word
two cycles after rst_n rises, in cycle R+2 where R is the first cycle with
rst_n high. The block also realigns to the hub only through a reset. The
reset sequence is described in *ulexite-ctp specification*, section Reset, and
what you see at the ports during it in *ulexite-ctp interface*, section Reset
at the ports.


Scan
====

Scan is full and mux-based, with 16 chains from scan_in[15:0] to
scan_out[15:0]. Each chain runs through one chain of a tile and then through a
segment of top flops. You shift with scan_en high and clk at 25 MHz, and you
capture with scan_en low at the functional period. scan_en must be low in
operation. While it is high the SRAMs are disabled and the clock gates are
open. The chain lengths are pending scan insertion.


Power
=====

The block's supply pins are its vertical TopMetal1 straps over the whole die.
TopMetal2 belongs to the chip, and the block has no shape on it. You feed the
block where the chip's horizontal TopMetal2 straps cross its TopMetal1
straps, through TopVia2 at the crossings. The recommended TopMetal2 pitch is
pending the grid design.

The block's static IR target is 3% per rail, shared between the tile and the
top, and it is measured from these feed points. The chip's own drop up to the
feed points adds to it and is the chip's to budget.

The kit requires 5 um between TopMetal2 lines where one of them is wider than
5 um and they run side by side for more than 50 um (TM2.bR). That holds for
power straps and rings too. Because the block has no TopMetal2, you must
check this rule on the chip's straps over the block.


Placement beside the hub
========================

The hub abuts the south edge of the block. All pins of the three buses, the
clock, the reset and the scan ports are on that edge, within the 1000 um of
the spine's south edge, and none are on the other edges.


Port budgets
============

The port budgets, with the driver and load that they assume, are listed with
the ports in *ulexite-ctp interface*, section Ports of ctp_top. fit_ready has
no pin register, but the hub must still deliver it within 2.7 ns, because
inside the block it goes straight to the output register's enable and the FIFO
pop. The summary leaves 3.0 ns outside the block, more than the other buses,
because it runs on to the trigger serializers across the hub.

The tile ports are internal to the block. Their budgets are derived in
*ulexite-ctp specification*, section Tile port budgets.
