=====================
ulexite-ctp interface
=====================

ctp_top has three buses on its south edge: the sample input from the hub, the
fit record stream and the summary output. The sample input also carries the
configuration packets, and their answers return on the fit record stream.
Every port is synchronous to clk. The schedule and the arithmetic behind the
results are given in *ulexite-ctp specification*.


Ports of ctp_top
================

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 50 20

   * - Port
     - Dir
     - Width
     - Meaning
     - Budget (func)
   * - clk
     - in
     - 1
     - clock, shared with the hub
     -
   * - rst_n
     - in
     - 1
     - synchronous reset, active low
     - input 2.7 ns
   * - smp_valid
     - in
     - 1
     - a word is present
     - input 2.7 ns
   * - smp_sof
     - in
     - 1
     - first word of a hub frame
     - input 2.7 ns
   * - smp_type
     - in
     - 2
     - word type
     - input 2.7 ns
   * - smp_cell
     - in
     - 7
     - cell of a sample word
     - input 2.7 ns
   * - smp_data
     - in
     - 128
     - eight sample lanes, or a configuration packet
     - input 2.7 ns
   * - fit_valid
     - out
     - 1
     - a record is offered
     - output 2.7 ns
   * - fit_ready
     - in
     - 1
     - the receiver takes the record
     - input 2.7 ns
   * - fit_data
     - out
     - 64
     - fit record or read-back answer
     - output 2.7 ns
   * - sum_valid
     - out
     - 1
     - a summary is present
     - output 3.0 ns
   * - sum_data
     - out
     - 64
     - summary of one frame
     - output 3.0 ns
   * - scan_en
     - in
     - 1
     - shift mode when high
     - input 2.7 ns
   * - scan_in
     - in
     - 16
     - scan chain inputs
     - input 2.7 ns
   * - scan_out
     - out
     - 16
     - scan chain outputs (tied to 0 in the RTL, driven by the chains after
       scan insertion)
     - output 2.7 ns

A budget is the delay outside the block, counted from the mean clock arrival
at the port registers, with a sg13g2_buf_4 driver and a 10 fF load. The
minimum delay outside is 0 for hold. In shift mode every port has 40% of the
shift period. Each data port has its register at the pin. fit_ready is the
exception, because it drives the output register's enable and the FIFO pop in
the same cycle.


Cycles, periods and frames
==========================

Cycle numbers count cycles of clk at the pins. The word that aligns the block
(see Sample port) is presented in cycle 0 of word period 0. Word period p
starts 512p cycles later and frame f starts FRAME_CYCLES * f cycles later,
where FRAME_CYCLES is the fit frame of *ulexite-ctp specification*, section
Sizing parameter. The period cycle and the frame cycle are the positions within
the period and the frame.

The hub sends one sample word per cell and word period, 128 in all, one every
4 cycles. The order of the cells within a period is free.


Sample port
===========

Sample word
-----------

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - smp_valid
     - 1 when a word is present, otherwise every other input is ignored
   * - smp_sof
     - 1 on the first word of a hub frame
   * - smp_type
     - 0 samples of template family 0, 1 samples of family 1, 2 configuration
       packet, 3 reserved
   * - smp_cell
     - cell number 16 * ring + phi (sample words only)
   * - smp_data[16k+15:16k]
     - lane k, k = 0 to 7, lane 0 is the oldest sample

A lane holds the 12-bit unsigned ADC code in bits 11:0. Bits 15:12 are
ignored.

Alignment
---------

After reset the port drops every sample word (type 0, 1 or 3) until the first
word with smp_valid, smp_sof and a type of 0 or 1. That word is accepted and
is cycle 0 of word period 0. The period and frame counters then run freely.

A later word of type 0 or 1 with smp_sof set outside period cycle 0 counts
ERR_ALIGN. Its smp_sof is then ignored and the word is handled as if smp_sof
were 0, so it can still be accepted. smp_sof at period cycle 0 is normal, and
smp_sof on a word of type 2 or 3 has no effect. You realign the block only
through rst_n.

Word checks
-----------

Once aligned, a sample word of type 0 or 1 passes these checks in order. The
first that applies decides the outcome.

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - less than 4 cycles after the previous accepted sample word
     - dropped, ERR_SPACING
   * - the cell already has an accepted word in this word period
     - dropped, ERR_DUPLICATE (the first word wins)
   * - otherwise
     - accepted and written into the sample ring

A type 3 word counts ERR_TYPE and is dropped. It is not a sample word for the
spacing check. Only accepted words count as the previous word for spacing.
A cell without an accepted word in a period makes every window that uses that
period incomplete, so those fits are flagged.


Configuration
=============

A configuration packet is a word with smp_type 2. smp_cell and smp_sof are
ignored. You can present it in any cycle, and the hub uses the cycles between
sample words. Configuration words are accepted from the first accepting cycle
after reset, also before the first smp_sof.

.. list-table::
   :header-rows: 1

   * - Bits of smp_data
     - Field
   * - 0
     - write (1) or read (0)
   * - 1
     - broadcast, for coefficient writes to every engine
   * - 2
     - target, 0 register, 1 coefficient SRAM
   * - 3
     - ignored
   * - 7:4
     - engine, 4g + e at 4 engines per tile (2g + e at 2, where engines 8 to
       15 do not exist)
   * - 15:8
     - register address, or coefficient word address {family, bin[2:0], i[3:0]}
   * - 23:16
     - tag, returned in the answer
   * - 71:24
     - data, 48 bits (registers use the low bits)
   * - 127:72
     - ignored

The coefficient word format is given in *ulexite-ctp specification*, section
Fit engine. A register write presented in cycle t takes effect in one of the
cycles t+1 to t+8. A register read presented in cycle r returns the value of
one of the cycles r to r+8. All STATUS fields come from that cycle, and bit 1
is the idle state that a coefficient access presented in that cycle meets. A
read presented 8 or more cycles after a sample word sees the error that the
word counts. Packets take effect in the order they arrive, and the delay of an
answer is not fixed.

Request outcomes
----------------

A request is checked in the order of this table. The first row that applies
decides it, and a rejected request counts exactly one error counter.

.. list-table::
   :header-rows: 1

   * - Request
     - Condition
     - Outcome
   * - BIST start (BIST_CONTROL write with bit 0 set)
     - run set, engines not idle, or a test runs (cycles in section Memory
       BIST, Cases during and after a test)
     - rejected, no effect, ERR_COEF_BUSY
   * - coefficient write or read
     - engines not idle, or a test runs
     - rejected, no effect, ERR_COEF_BUSY, no busy bit set
   * - read of BIST_COEF_n
     - engines not idle
     - rejected, ERR_COEF_BUSY
   * - read of either target
     - broadcast set
     - rejected, ERR_READ
   * - read of either target
     - a read is outstanding
     - rejected, ERR_READ
   * - coefficient read, or read of BIST_COEF_n
     - the engine does not exist
     - rejected, ERR_READ
   * - read of BIST_COEF_n
     - none
     - answered by engine n's tile with the SRAM's BIST status word
   * - register read
     - none
     - answered with the register value, zero-extended to 48 bits
   * - register write
     - none
     - written (the broadcast bit has no effect)
   * - coefficient read
     - none
     - answered with the 48-bit word of the addressed engine
   * - coefficient write
     - broadcast clear, the engine does not exist
     - no effect, no error
   * - coefficient write
     - broadcast clear
     - written into the addressed engine's SRAM
   * - coefficient write
     - broadcast set
     - written at the same address into all engines of all tiles

The engines are idle before the first smp_sof, in frame 0 (the aligning
word's cycle is not a frame boundary), and when the run bit was clear at the
last two frame boundaries. STATUS bit 1 shows this state. A word presented in
the cycle of a frame boundary meets the idle state before that boundary.
A register address outside the map reads 0, and a write to it does nothing.

One read may be outstanding. The read-busy bit is set when a read is accepted
and cleared when its answer enters the FIFO.


Registers
=========

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - CONTROL
     - RW
     - 0
     - bit 0 run, bit 1 VETO_QUIET (read back from the shadow)
   * - 0x01 to 0x08
     - RING_THRESHOLD 0 to 7
     - RW
     - 0x3FFFF
     - 18-bit hit threshold of ring 0 to 7, read back from the shadow
   * - 0x09
     - PAIR_THRESHOLD
     - RW
     - 0xFFFFF
     - 20-bit threshold of the sector pairs, read back from the shadow
   * - 0x0A
     - STATUS
     - RO
     - see below
     - block state, writes are ignored
   * - 0x0B to 0x0D
     - CELL_MASK_0 to CELL_MASK_2
     - RW
     - 0
     - bit i of CELL_MASK_k masks cell 48k + i, read back from the shadow
   * - 0x0E
     - BIST_CONTROL
     - W start, R summary
     - 0
     - a write with bit 0 set starts a test of every SRAM, one with bit 0
       clear has no effect; a read returns the top's BIST summary, not the
       written value (see Memory BIST)
   * - 0x10 to 0x16
     - error counters
     - RW1C
     - 0
     - 16 bits each, see below
   * - 0x20 to 0x2F
     - BIST_COEF_0 to BIST_COEF_15
     - RO
     - 0
     - BIST status word of the coefficient SRAM of engine 0 to 15, kept and
       answered by its tile
   * - 0x30 to 0x33
     - BIST_SAMPLE_0 to BIST_SAMPLE_3
     - RO
     - 0
     - BIST status word of sample SRAM 0 to 3

Unused bits read 0, bits 47:2 of CONTROL and bits 47:32 of CELL_MASK_2
among them. Threshold, cell mask and VETO_QUIET writes reach the active set
only at a frame's copy (see Ordering).

VETO_QUIET selects the quiet condition of the elastic-scattering veto. With it
clear, the veto bit of the summary is the OR of the pair flags. With it set,
the veto bit is set only when a pair flag is set and the cluster count of the
same summary is 2 or less, so that a frame with other showers besides the pair
is not vetoed. The pair flags, count, total and frame number do not depend on
it. Each summary is judged by the VETO_QUIET of its own frame's copy.

A masked cell's map entry is written as no hit with energy 0, so the cell
counts in no cluster, sector sum, total or back-to-back pair. The cluster
network sees it exactly as a cell without a hit. Masking a cell can therefore
split a cluster in two and raise the count, and a pair flag still follows its
threshold rule, so a pair threshold of 0 flags two empty sectors. The cell's
fit records still leave on the fit stream unchanged. Cells are numbered as in
smp_cell and in the cell field of the fit record.

Note that the cell mask registers exist from release 1.1. In release 1.0 the
addresses 0x0B to 0x0D lie outside the map. VETO_QUIET exists from release
2.1. BIST_CONTROL and the BIST status words exist from release 5.0, and read 0
in earlier releases. In earlier releases bit 1 of CONTROL is not stored and reads 0, and the
veto is always the OR of the pair flags.

.. list-table::
   :header-rows: 1

   * - STATUS bits
     - Meaning
   * - 0
     - aligned (the first smp_sof has been seen)
   * - 1
     - engines idle
   * - 2
     - bank 0 complete
   * - 3
     - bank 1 complete
   * - 23:8
     - number of the current frame, low 16 bits, 0 before the first smp_sof

Frames are numbered from the frame of the first smp_sof, which is frame 0.

Error counters
--------------

Each counter saturates at 0xFFFF. Any write to a counter clears it, whatever
the data.

.. list-table::
   :header-rows: 1

   * - Address
     - Counter
     - Counts
   * - 0x10
     - ERR_ALIGN
     - sample words with smp_sof outside period cycle 0 once aligned
   * - 0x11
     - ERR_SPACING
     - sample words dropped for spacing
   * - 0x12
     - ERR_DUPLICATE
     - sample words dropped as duplicates
   * - 0x13
     - ERR_TYPE
     - type 3 words once aligned
   * - 0x14
     - ERR_COEF_BUSY
     - coefficient accesses while the engines are not idle or a test runs,
       reads of BIST_COEF_n while the engines are not idle, and refused BIST
       starts (run set, engines not idle, or a test runs), because a test
       writes every coefficient SRAM
   * - 0x15
     - ERR_READ
     - rejected reads (broadcast, while a read is outstanding, or of an
       engine that does not exist, BIST_COEF_n included)
   * - 0x16
     - ERR_FIFO_DROP
     - fit records dropped at the full FIFO


Output records
==============

The fit stream carries two record types, told apart by bits 63:62. Types 2
and 3 are not used.

Fit record
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - type, 0
   * - 61:55
     - cell
   * - 54
     - frame parity, f mod 2
   * - 53
     - family of the window
   * - 52
     - flag_window
   * - 51
     - flag_amp
   * - 50:48
     - final bin
   * - 47:46
     - iterations, 0 to 3
   * - 45:36
     - time, signed, in 1/64 sample
   * - 35:18
     - energy
   * - 17:6
     - pedestal
   * - 5:0
     - 0

The values of the fields, and their fixed values in flagged records, are given
in *ulexite-ctp specification*, section Fit engine. Records leave in the order
of their slot starts, as that document's section Frame schedule gives.

Read-back answer
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - type, 1
   * - 61:56
     - 0
   * - 55:48
     - tag of the request
   * - 47:0
     - data

Summary
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - veto, the OR of the pair flags, with the quiet condition when the
       frame's VETO_QUIET is set (see Registers)
   * - 62:47
     - pair flags, bit 47+j is pair j
   * - 46:40
     - cluster count
   * - 39:15
     - total hit energy, 25 bits
   * - 14:0
     - frame number f, low 15 bits

The rules for these fields are in *ulexite-ctp specification*, section Cluster
network.


Fit stream
==========

fit_valid, fit_ready and fit_data form a valid/ready stream. A record is
transferred in every cycle in which fit_valid and fit_ready are both high.
While fit_valid is high and fit_ready is low, fit_valid stays high and fit_data
holds its value. fit_valid does not wait for fit_ready. While fit_valid is
low, fit_data holds the last record offered, or 0 after reset.

fit_valid and fit_data come from an output register fed by a FIFO of 16
entries (FIFO_DEPTH). The output register loads the oldest entry when it is
empty or when its record is transferred. Every record admitted to the FIFO
leaves exactly once, in the order of admission. The delay from the map write
to the port is not fixed.

FIFO admission
--------------

Fit records arrive at the FIFO at most once every 4 cycles. An answer waits in
a one-entry answer register until the FIFO takes it. The free entries are
counted at the start of a cycle, before that cycle's pop. In each cycle:

#. If a fit record arrives, it is written when the free entries are more than
   1 with an answer pending, or more than 0 without one. Otherwise it is
   dropped and counts ERR_FIFO_DROP. The map is written in both cases.
#. If no fit record arrives and an answer is pending, the answer is written
   when an entry is free.

An answer therefore always finds an entry ahead of later fit records and is
never dropped.


Summary output
==============

sum_valid is high for exactly one cycle per fit frame whose map bank is
complete, in the cycle given in *ulexite-ctp specification*, section Frame
schedule. There is no back-pressure. sum_data changes only in a cycle with
sum_valid high and holds its value between pulses. Reset sets it to 0. No
summary is sent for a frame that was not fitted or whose bank is incomplete.


Memory BIST
===========

Every SRAM of the block can be tested at speed through its macro's BIST port
with a March C- test. One write of BIST_CONTROL starts the test of all 20
SRAMs together (12 in ctp_e2_top), and register reads return the result of
each SRAM. The test runs at the functional clock in mode func and needs no
pin of its own. It reaches the array and the macro's BIST port, but not the
macro's functional pins, which are checked by the procedure in *ulexite-ctp
integration notes*, section Production test of the SRAMs.

Algorithm
---------

Each SRAM runs the six elements of March C- over its 256 words, first with the
solid background and then with the checkerboard background, with the bit mask
all ones. In the table, 0 stands for the background word D(a) of address a and
1 for its complement. Upward elements run from address 0 to 255, downward
elements from 255 to 0, and element 0 and element 5 run upward.

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations at each address
     - Cycles
   * - 0
     - up
     - write 0
     - 256
   * - 1
     - up
     - read 0, write 1
     - 512
   * - 2
     - up
     - read 1, write 0
     - 512
   * - 3
     - down
     - read 0, write 1
     - 512
   * - 4
     - down
     - read 1, write 0
     - 512
   * - 5
     - up
     - read 0
     - 256

One operation takes one cycle, so a background takes 2,560 cycles and the
test 5,120 access cycles. Bit i of D(a) is 0 for the solid background, and
(i + a) mod 2 for the checkerboard background (0xAAAAAAAAAAAA at even and
0x555555555555 at odd addresses of a 48-bit SRAM). Every read is compared
with its expected word in all bits. A miscompare marks the SRAM failed, and
the first miscompare of each SRAM in test order is recorded with its
background, element and address. The test always runs to its end.

After a test, word a of every SRAM holds the checkerboard word D(a), also in
a failing SRAM as far as its faults allow.

Start and duration
------------------

Let t be the cycle in which the word that writes BIST_CONTROL with bit 0 set
is presented at the port. When the start is accepted (see Request outcomes),
the status words of all SRAMs are cleared to running and the test runs in
cycles t+2 to t+5,130. The top's controller and the four tiles' controllers
run the same sequence, the tiles two cycles behind the top.

.. list-table::
   :header-rows: 1

   * - Event
     - Sample SRAMs (top)
     - Coefficient SRAMs (tiles)
   * - functional accesses blocked from
     - t+2
     - t+4
   * - first BIST access
     - t+4
     - t+6
   * - last BIST access
     - t+5,123
     - t+5,125
   * - done set in the status word
     - t+5,128
     - t+5,130

A status read presented in cycle r returns the status of one of the cycles
r+1 to r+8. A read presented in cycle t+5,118 or earlier therefore reads done
0 for every SRAM, and one presented in cycle t+5,130 or later reads done 1.

Status words
------------

BIST_SAMPLE_k and BIST_COEF_n each return the status word of one SRAM.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - done, a test has ended since the last start
   * - 1
     - fail, a read of this SRAM has miscompared
   * - 2
     - running
   * - 5:3
     - element of the first miscompare, 0 to 5
   * - 6
     - background of the first miscompare, 0 solid, 1 checkerboard
   * - 7
     - 0
   * - 15:8
     - address of the first miscompare
   * - 47:16
     - 0

Bits 6:3 and 15:8 are 0 while fail is 0. A passing SRAM therefore reads
0x000001 after the test, and 0x000004 while it runs. Reset clears every
status word to 0, which reads as no test since reset.

A read of BIST_CONTROL returns the top's summary:

.. list-table::
   :header-rows: 1

   * - Bits of BIST_CONTROL
     - Meaning
   * - 0
     - running, the top's controller is in a test
   * - 1
     - done, the top's test has ended since the last start
   * - 5:2
     - fail of sample SRAM 0 to 3

The fail flags of the coefficient SRAMs are kept only in their tiles and are
read through BIST_COEF_n. The top holds no copy of them.

Cases during and after a test
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Start while run is set or the engines are not idle (fits in flight)
     - Rejected, no effect, ERR_COEF_BUSY. The fits go on.
   * - Coefficient access or BIST_COEF_n read accepted before a start
     - Completed and answered as usual, because it reaches its tile ahead
       of the start and its SRAM access ends before the tile blocks
       functional accesses.
   * - Second start during a test
     - Rejected, ERR_COEF_BUSY, when presented in cycles t+1 to t+5,126.
       The running test goes on and its status stands. A start presented
       from t+5,127 on is handled as outside a test.
   * - Coefficient write or read during a test
     - Rejected, ERR_COEF_BUSY, when presented in cycles t+1 to t+5,126.
       One presented from t+5,127 on is handled as usual, so a write
       presented in t+5,127 is written.
   * - Status read during a test
     - Answered. A read presented up to cycle t+5,118 returns done 0 and
       running 1, and fail and the first miscompare show what the test has
       found so far.
   * - Sample word during a test
     - A word presented in cycles t+1 to t+5,125 is checked and counted by
       the sample port as usual (alignment, spacing, type), but not written
       into its SRAM. All arrival bits are cleared when the test starts, and
       none is set by such a word. The duplicate check reads the arrival
       bits, so a second word of a cell in one period is not counted as a
       duplicate when the first came during the test. A word presented from
       t+5,126 on is stored, and a later word of the same cell in that
       period counts ERR_DUPLICATE.
   * - Run set during a test
     - The run bit is written, but a frame boundary in cycles t+1 to
       t+5,126 counts as one with run clear, so no fit starts while a test
       runs. From t+5,127 on the run bit counts as written.
   * - Register write other than a start during a test
     - Written as usual.
   * - Reset in mid-test
     - The test stops. At every SRAM the BIST memory enable falls first and
       the BIST select one cycle later, within the minimum reset length.
       The status words read 0, and the SRAM contents are undefined until a
       new test ends or the words are written again.
   * - scan_en raised in mid-test
     - Both BIST enables of every SRAM fall at once with scan_en. The SRAM
       contents and all status words are undefined until a reset and a new
       test.

After a test you must reload every coefficient word of every engine (256
words, for example by broadcast writes) before you set run, because the
coefficient SRAMs hold the checkerboard words. The cell map, thresholds,
cell mask, error counters and frame counter are not touched by the test.
A window is complete again only when both of its word periods have
delivered their words in cycle t+5,126 or later. At 4 engines per tile, the
first frame in which every window can be complete again is therefore the
second frame whose sample words all come in cycle t+5,126 or later. At 2
engines it is the first such frame.


Reset at the ports
==================

Let L be the first cycle in which rst_n is low at the pin and R the first cycle
in which it is high again. You must hold rst_n low for at least the minimum
length given in *ulexite-ctp specification*, section Reset.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Behaviour at the ports
   * - L to L+3
     - results from before the reset may still leave, and words presented
       here may or may not be handled before the reset takes hold
   * - L+4 to R+1
     - fit_valid and sum_valid are low, fit_data and sum_data are 0, and
       words at the sample port are ignored
   * - R+2 on
     - configuration words are accepted, sample words are dropped until the
       next aligning smp_sof

No record or summary that started before the reset leaves after R. A
coefficient write presented before L is written, unless it is rejected
(section Request outcomes). The
registers return to their reset values and the error counters to 0. This
includes both copies of the cell mask, which are then 0, so no cell is masked
until a mask is written again. The reset pipeline behind these cycles is
described in *ulexite-ctp specification*, section Reset.


Ordering
========

These are the cases where requests meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Sample write against window read on a sample SRAM
     - The write of an accepted word takes the two cycles after acceptance.
       Window reads use the other cycles, and both always fit. Reads and
       writes never touch the same ring slot.
   * - Configuration word beside sample words
     - A configuration word can take any cycle and is not a sample word for
       spacing. It never displaces a sample word.
   * - Configuration against running fits
     - Coefficient accesses are rejected while the engines are not idle.
       Register accesses are accepted at any time.
   * - Configuration before the first smp_sof
     - Accepted. Coefficient accesses reach the SRAMs, because the engines
       are idle.
   * - Read-back answer against fit record at the FIFO
     - The admission rule of section Fit stream decides.
   * - FIFO full
     - The fit record is dropped and counted. The map is still written, so the
       summary is not affected.
   * - Read while a read is outstanding
     - Rejected, ERR_READ. The outstanding read is still answered.
   * - Broadcast read
     - Rejected, ERR_READ.
   * - Two sample words of one cell in one period
     - The first wins, the second counts ERR_DUPLICATE.
   * - smp_sof outside period cycle 0
     - Counted in ERR_ALIGN and ignored.
   * - Sample words closer than 4 cycles
     - The later word is dropped and counts ERR_SPACING.
   * - Type 3 word
     - Dropped, ERR_TYPE.
   * - Threshold, cell mask or VETO_QUIET write against a frame's copy
     - The copy happens in the map-write cycle of the frame's first record.
       A write presented 8 or more cycles before it is used by that frame. A
       write presented in that cycle or later is not, and is first used by
       the next frame's summary. Between the two, either outcome is allowed,
       but the frame uses one whole set of thresholds, one whole mask and one
       VETO_QUIET, which are the contents of the shadow registers in the
       copy's cycle. An update that writes several registers is used whole
       only if each of its writes is presented 8 or more cycles before the
       copy, or in the copy's cycle or later.
   * - BIST start against coefficient accesses and fits
     - The start is accepted only while the engines are idle, and no
       coefficient access or fit starts while a test runs. Section Memory
       BIST gives the cases.
   * - Run bit against a frame boundary
     - Fit frame f is fitted when run was set in cycle 0 of frame f+1. A write
       of CONTROL presented 8 or more cycles before that cycle counts, one
       presented in it or later does not, and between the two either outcome
       is allowed. A frame already being fitted always finishes.
   * - Write then read of one register or coefficient word
     - The read returns the written value, because packets take effect in
       order. BIST_CONTROL is the exception, since its read returns the
       top's BIST summary.
   * - Error event against a clearing write in one cycle
     - The order is free. The counter ends at 0 or 1.


Tile ports (ctp_tile)
=====================

You need this section only to integrate or verify the hardened tile on its
own. Every port is registered inside the tile at its pin and on the top side.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk
     - in
     - 1
     - clock
   * - rst_n
     - in
     - 1
     - stage 2 of the top's reset pipeline, registered once in the tile
   * - scan_en
     - in
     - 1
     - shift mode when high
   * - scan_in
     - in
     - 4
     - scan chain inputs
   * - scan_out
     - out
     - 4
     - scan chain outputs (tied to 0 in the RTL, driven by the chains after
       scan insertion)
   * - win_valid
     - in
     - 1
     - a window word or a tag transfer
   * - win_engine
     - in
     - 2
     - engine e
   * - win_index
     - in
     - 2
     - window word j, 0 to 3, for a data transfer
   * - win_tag
     - in
     - 1
     - 1 for a tag transfer, which starts the slot
   * - win_data
     - in
     - 64
     - four lanes of 16 bits (sample in bits 11:0), or the tag in bits 9:0
   * - cfg_valid
     - in
     - 1
     - a coefficient access
   * - cfg_write
     - in
     - 1
     - write (1) or read (0)
   * - cfg_broadcast
     - in
     - 1
     - write all engines of this tile
   * - cfg_engine
     - in
     - 2
     - engine e
   * - cfg_addr
     - in
     - 8
     - coefficient word address
   * - cfg_data
     - in
     - 48
     - coefficient word
   * - cfg_tag
     - in
     - 8
     - tag of a read
   * - rec_valid
     - out
     - 1
     - a record is present
   * - rec_data
     - out
     - 64
     - fit record or read-back answer

For each slot the top sends the four window words (win_tag 0, win_index j) in
any cycles before the tag, then one tag transfer. The tag is
win_data[9:0] = {complete, parity, family, cell[6:0]}. The cycles of the tag
transfer, of the engine's first coefficient read and of rec_valid, counted
from the slot start S, are given in *ulexite-ctp specification*, section
Events of one fit. The engines of a tile are 16 cycles apart, so their records
never collide. The cfg port carries only coefficient accesses that the top has
accepted, so they arrive only while the engines are idle. A read is answered
on rec_data as a read-back answer with the request's tag. The tile takes its
cell numbers from the tags and needs no index of its own.

A cfg transfer with cfg_write low and cfg_broadcast high is a BIST command,
because the top never sends a broadcast read. With cfg_addr[0] set it starts
the tile's test and is not answered. With cfg_addr[0] clear it reads the BIST
status word of engine cfg_engine's SRAM, which the tile answers on rec_data in
the cycle in which a coefficient read would be answered, with the request's
tag. The top sends the start to all tiles in one cycle, and a tile blocks
its functional accesses two cycles after the top does (section Memory BIST).
Commands reach a tile in the order of their configuration words, so a status
read presented after the start returns the new test's status. The top sends
status reads only while the engines are idle.

The budgets of the tile ports are derived in *ulexite-ctp specification*,
section Tile port budgets.


Two-engine derivative (ctp_e2)
==============================

ctp_e2_top and its tile ctp_e2_tile are built from the same RTL with two fit
engines per tile instead of four (*ulexite-ctp specification*, section
Release 4.0: two-engine derivative). Their ports, pin order, packets,
registers, record and summary formats and the ordering rules are those of
ctp_top and ctp_tile given above. This section lists only what differs.

Frames and schedule
-------------------

Each engine fits 16 cells, so a frame lasts 1,024 cycles, which is two word
periods, and the window of frame f is made of word periods 2f and 2f+1
(*ulexite-ctp specification*, section Windows). Every frame still gives 128
fit records and one summary, which is 125.0 fit records per 1,000 cycles
against 250.0. The rules of section Frame schedule of the specification
apply with these values of the package constants. The offsets count from
cycle 0 of frame f+1 for fit frame f.

.. list-table::
   :header-rows: 1
   :widths: 28 42 15 15

   * - Constant
     - Rule
     - ctp_top
     - ctp_e2_top
   * - CELLS_PER_ENGINE
     - 32 / ENGINES_PER_TILE
     - 8
     - 16
   * - FRAME_CYCLES
     - 64 * CELLS_PER_ENGINE
     - 512
     - 1,024
   * - PERIODS_PER_FRAME
     - FRAME_CYCLES / 512
     - 1
     - 2
   * - LAST_SLOT_START
     - 48 + 64 (CELLS_PER_ENGINE - 1) + 16 (ENGINES_PER_TILE - 1) + 12
     - 556
     - 1,036
   * - First map write and copy
     - 48 + 98
     - 146
     - 146
   * - LAST_MAP_WRITE
     - LAST_SLOT_START + 98
     - 654
     - 1,134
   * - SNAPSHOT_CYCLE
     - LAST_MAP_WRITE + 2
     - 656
     - 1,136
   * - sum_valid at the port
     - SNAPSHOT_CYCLE + 5
     - 661
     - 1,141

In ctp_e2_top the snapshot falls in frame cycle 112 of frame f+2 and sum_valid
in frame cycle 117, so a frame's summary leaves 1,145 cycles after the last
sample word of the frame (6.87 us at 6.000 ns), against 665 cycles (3.99 us)
in ctp_top. The summary latency is 5 cycles in both. STATUS bits 23:8 and the
frame number of the summary count 1,024-cycle frames. The run bit is still
sampled at each frame boundary, so the engines turn idle at the second
boundary after run is cleared, up to 2,048 cycles later.

Engine numbers
--------------

The engine field of a configuration word (bits 7:4) numbers the engines 0 to
7. Engine n is engine n mod 2 of tile n / 2, so tile g serves engines 2g and
2g+1. A broadcast coefficient write reaches all eight engines, whatever the
engine field holds, and a broadcast read is rejected as in ctp_top. Register
accesses ignore the engine field.

Engines 8 to 15 do not exist. The decoder compares the whole field with the
number of engines before it selects a tile, so a word for one of them reaches
no tile and never lands on engine n mod 8. The rows of section Request
outcomes decide it in their order:

.. list-table::
   :header-rows: 1

   * - Coefficient access to engine 8 to 15
     - Outcome
   * - write or read while the engines are not idle
     - rejected, ERR_COEF_BUSY, as for any engine
   * - read
     - rejected, ERR_READ, no answer and no read outstanding
   * - write, broadcast clear
     - no effect on any engine, no error counted
   * - write, broadcast set
     - written into all eight engines

A read of BIST_COEF_8 to BIST_COEF_15 is rejected with ERR_READ in the same
way, and BIST_CONTROL starts the test of the 12 SRAMs that exist.

At the tile ports of ctp_e2_tile, cfg_engine and win_engine take only the
values 0 and 1. The feeders keep the window schedule of four engines per tile
and leave the positions of engines 2 and 3 empty, so each engine still
receives one window per 64-cycle slot.
