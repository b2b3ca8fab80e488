=========================
ulexite-ctp design review
=========================

Rows R1 to R12 are the findings of the design review of the plan, each a
concrete case worked through it, and rows S1 to S4 those of a second review
of the fixed plan. Every finding was fixed in the design. A test is a run of
the top-level testbench (+test=NAME), and a run is a flow run recorded in
runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The frame counter started at reset release and the words carried no
       frame mark. With the hub 256 cycles out of phase, one frame held cells
       of two hub frames, so the halves of an elastic event fell into two
       summaries and the veto was missed.
     - high
     - smp_sof marks the hub's first word. The port drops words until it,
       starts its counters there, and counts and ignores a later mark that is
       out of place.
     - test align
   * - R2
     - 128 sample words every 4 cycles fill the frame, so a configuration
       word while running displaced a sample word and flagged fits in two
       frames.
     - high
     - A configuration word takes one of the three free cycles between two
       sample words.
     - test midconfig
   * - R3
     - At 2 engines per tile a cell sends two words per frame, but the ring
       was addressed by frame and held one. Every second word counted as an
       error and half the samples were lost.
     - high
     - The ring is indexed by the 512-cycle word period, and the window of a
       frame is its two newest periods at either engine count.
     - two-engine build of the testbench, which tb/run.sh runs with the
       workload at 2 engines per tile
   * - R4
     - Metal1 and Metal5 are both horizontal, so a tile grid of Metal5 straps
       never crossed the rails and left the cells without supply.
     - high
     - The tile's supply pins are vertical TopMetal1 straps tied to the rails
       by via stacks, with Metal5 over the SRAM column. The top continues
       TopMetal1 at the same pitch, and the tile's straps are symmetric for
       mirroring.
     - run tile grid check: check_power_grid on the tile grid alone passed on
       VDD and VSS, and the grid and ir checks of the tile's sign-off run
       passed (drop in *ulexite-ctp specification*, section Power grid)
   * - R5
     - A sample SRAM in a 0.84 mm spine left 28 um on each side, about 114
       vertical tracks for about 285 wires that had to pass each pair.
     - high
     - The spine is about 1.0 mm wide with 95 um corridors. The sample SRAMs
       sit at its north end, and only the unpacker's write bus passes a pair.
       The global route showed that these corridors are too narrow, so the
       built spine is wider (*ulexite-ctp specification*, section Die).
     - run top global route: no overflow, also beside the SRAM pairs. The
       overflow before the fix and the wider corridors, valleys and layer
       capacities that cleared it are given in *ulexite-ctp specification*,
       section SRAM placement
   * - R6
     - With the SRAM pairs level with the tile middles, the centre region was
       0.56 to 0.63 mm2, and the 4,864 map flops alone filled over 80% of it.
     - high
     - The SRAMs move to the north end, which leaves a logic region of about
       1.1 mm2 below them.
     - run top placement: the spine's logic region below the SRAM stack is
       placed below 68% (*ulexite-ctp specification*, section Sizes)
   * - R7
     - sum_valid pulsed every frame. After reset or a change of the run bit
       the snapshot bank was unwritten or stale, and with zero thresholds an
       empty detector raised every pair flag.
     - medium
     - Each bank has a complete bit, set when all 128 records of its frame
       are written, and sum_valid requires it. A flagged record is never a
       hit.
     - test runstop
   * - R8
     - A broadcast coefficient read made 16 SRAMs answer in one cycle through
       ports without back-pressure, and a read with the FIFO full had nowhere
       to go.
     - medium
     - A read addresses one engine or register, and one read may be
       outstanding. Its answer waits in a one-entry register that takes a
       FIFO entry ahead of fit records. A further read is rejected and
       counted.
     - tests backpressure and errors
   * - R9
     - With fit_ready taken through a pin register, the output stage advanced
       a cycle late and presented an accepted record twice.
     - medium
     - fit_ready drives the output register's enable and the FIFO pop in the
       same cycle, within its input budget.
     - test backpressure
   * - R10
     - A divider in the bin-update loop made the turnaround about 10 cycles,
       so three iterations took 68 cycles of a 64-cycle slot.
     - medium
     - The bin decision is a sign test and parallel compares in one stage.
       The divider computes only the final time and overlaps the next slot.
     - test bins
   * - R11
     - Hits were decided with the thresholds in force at each record, so a
       write in mid-frame split a frame between two threshold sets.
     - low
     - Threshold writes go to shadow registers, which are copied to the
       active set at a frame's first record.
     - test thresholds
   * - R12
     - With the phi wrap every cell of a fully hit ring has a hit west
       neighbour, so a full ring 7 with ring 6 empty counted no cluster.
     - low
     - A fully hit ring whose previous ring has no hit adds one, and so does
       ring 0 when fully hit.
     - test cluster
   * - S1
     - A fit moved one bin per iteration and at most twice, so from the
       middle bin it reached only bins 1 to 5. Pulses in bins 0, 6 and 7 were
       fitted with the wrong template.
     - medium
     - Every fit starts at bin 3 and moves by the rounded quotient 8B/A, up to
       4 steps, decided by four parallel compares, so every bin can be
       reached.
     - test bins
   * - S2
     - The network read the live pair threshold at the snapshot, which comes
       a frame after the records. A pair threshold written in between decided
       a frame whose ring thresholds came from the earlier set.
     - low
     - Each bank keeps the pair threshold copied at its frame's first record,
       and the network uses that of the snapshot bank.
     - test thresholds
   * - S3
     - Nothing marked a read as outstanding while its answer travelled
       through a tile. A register read 4 cycles after a coefficient read
       reached the answer register while the first answer was still on its
       way, and one answer was lost.
     - medium
     - A read-busy bit is set when a read is accepted and cleared when its
       answer enters the FIFO. A read that arrives while it is set is
       rejected and counts ERR_READ.
     - test errors
   * - S4
     - The port dropped every word until the first smp_sof, configuration
       included, so coefficients and thresholds sent before the hub started
       its frames were lost without a trace.
     - medium
     - Configuration words are accepted from the first accepting cycle after
       reset. Coefficient accesses reach the SRAMs, because the engines are
       idle until alignment.
     - test midconfig


Cell mask
=========

Rows M1 to M9 are the findings of the review of the cell mask plan for release
1.1, made before its RTL was written, each a concrete case worked through the
plan and release 1.0's RTL. Release 1.1 made the change as an ECO on release
1.0's routed top (run record *Cell mask ECO*), and the fixes are given as they
were made then. The cell mask is now part of the RTL, and the last column names
what covers each finding in it. The tests are runs of the top-level testbench
(tb/ctp_tb.sv), which ``make bench`` runs through tb/run.sh with every other
run. ``make unit-tests`` runs the unit testbenches, among them the output-side
bench tests/unit/ctp_back_tb.sv, which writes, copies and clears masks at the
map's own ports. The targets ``make signoff-top``, ``make top-scan-sim``,
``make check-floorplan`` and ``make equiv`` judge the top's layout and netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The plan hung 128, 48, 48 and 32 flops on four new clock gates and
       built nothing below them. A gate driving 128 clock pins breaks the
       fanout limit of 8 and the clock slew limit, and a leaf buffer already
       at 8 loads would take a ninth.
     - high
     - Each new gate takes the clock from a leaf with room and drives a tree
       of its own with at most 8 loads on every cell.
     - electrical and clocks checks of ``make signoff-top``
   * - M2
     - The copy from the shadow to the active mask is a flop-to-flop path
       between two new clock trees of different depth. With a write at C-1,
       where C is the copy cycle, a hold miss lets the active copy take the
       new value while the first record took the old one, so one frame mixes
       two masks.
     - medium
     - The ECO repairs hold at the fast corner with the rest of the layout,
       and the sign-off times it. The testbench writes a mask at C-1.
     - test mask, ctp_back_tb of ``make unit-tests`` (a mask written one
       cycle before the copy), slack check of ``make signoff-top`` at fast
   * - M3
     - The plan routed mask writes with the threshold writes, whose data is
       20 bits wide. Written so, CELL_MASK_0 = all ones would read back
       0xFFFFF and cells 20 to 47 could never be masked.
     - medium
     - The configuration registers pass the 48 data bits of the word to the
       map with the mask writes.
     - test mask (read-back of all three registers, unused bits of
       CELL_MASK_2)
   * - M4
     - The mask select and the AND into the entry data lengthen the
       map-write path, whose entry data fans out to 4,864 D pins, and the
       plan gave no slack for it.
     - medium
     - The mask bit is applied once per entry bit, ahead of the buffer
       trees. The ECO's before-and-after table gives the slack at every
       corner.
     - slack check of ``make signoff-top`` at every corner
   * - M5
     - "One whole mask" could be read as one whole user update. A mask
       written in three packets, one of them in the copy window, gives a
       frame the new CELL_MASK_0 and the old CELL_MASK_1.
     - medium
     - A whole mask is the shadow contents in the copy's cycle. An update of
       several registers is used whole only if each write is presented 8 or
       more cycles before the copy, or in the copy's cycle or later.
     - test mask (writes at each edge of the copy), ctp_back_tb of
       ``make unit-tests`` (writes in the copy's cycle and the cycle before)
   * - M6
     - Masking one cell of a cluster can split it. Two hits at the phi wrap
       with two more beside them gave 2 clusters unmasked and 3 with one
       cell masked, which contradicts "counts in no cluster" read as "the
       count never rises".
     - medium
     - The interface states that the network sees a masked cell exactly as
       a cell without a hit, so the count can rise.
     - test mask (masked cell in a cluster across the phi wrap)
   * - M7
     - With a pair threshold of 0, two fully masked opposite sectors still
       flag, since 0 is at or above 0.
     - low
     - The interface states that a pair flag follows its threshold rule.
     - test mask (masked cell in a back-to-back pair)
   * - M8
     - The sizes, clock and scan figures were not updated, and all 256 new
       flops on one chain would lengthen the longest chain from 1,851 to
       2,107 flops.
     - low
     - Each new flop joins the chain of its nearest release 1.0 flop, which
       spreads them over the chains near the map. The integration notes give
       the new chain lengths.
     - ``make top-scan-sim``, chain lengths and scan flops of
       ``make check-floorplan``
   * - M9
     - The plan proved the ECO netlist only against the synthesis of the
       patched RTL, not against the patched RTL itself.
     - low
     - The ECO's final netlist is also proved equal to the patched RTL, with
       scan_en at 0.
     - ``make equiv`` (the final netlist of each level against its RTL,
       scan_en at 0)


Workload power
==============

Rows W1 to W6 are the findings of the review of the release 2.0 power plan
(*ulexite-ctp specification*, section Workload power), each a case worked by
hand through the plan and the RTL of release 1.1. Every finding was fixed in
the plan and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The plan named no enables, and the natural readings load a cycle
       late. The multiplier stages on valid_pipe[2] and [3] miss the first
       product of every iteration and add a stale one. The bin decision's
       stages on their own valids leave decision_repeat of the previous
       cell in cycle 23, so a cell after a three-iteration fit repeats at
       the old bin. merged_data on record_valid delivers all-zero records
       and never raises an answer. The fit control's read strobes behind a
       gate re-read word 15 in every cycle.
     - high
     - The plan names each enable: the partial products on valid_pipe[1],
       the products on valid_pipe[2], the decision stages on sums_valid,
       stage1_valid and stage2_valid, each port register of the record
       merge on its own tile's rec_valid and merged_data on any port valid.
       The read strobes, which are written in every cycle, stay ungated.
     - every bench run (records and answers against the model), the engine
       unit bench of ``make unit-tests`` (65 records and 1,823 reads, a
       reset at the last read of an iteration whose bin moves), ``make equiv``
   * - W2
     - The plan's rule that every enable is a register output forbids the
       only correct enable of a port's data registers. The sample pin
       registers gated by the registered valid take the bus of the cycle
       after each word, and the window staging takes the next word.
     - medium
     - A port's own valid may enable that port's data registers, and the
       path is timed as a port path with the gate's earlier clock.
     - every bench run, slack of ``make signoff-tile`` and ``make
       signoff-top`` at the gates' enables
   * - W3
     - The sample port row counted 128 registers (accept_data) that a gate
       already covered, so its saving was counted twice.
     - low
     - The row counts the 157 registers that were clocked in every cycle.
     - power check of ``make signoff-top``
   * - W4
     - Several savings exceeded what the plan's own figures allow, and the
       new gates, which clock in every cycle at about 3.3 uW each, were not
       counted.
     - low
     - The estimates were recomputed with the gates' draw, to 15.8 mW for
       the tile and 90.3 mW for the top.
     - power checks of ``make signoff-tile`` and ``make signoff-top``, the
       run record *Workload power*
   * - W5
     - Gates inside ctp_multiplier would leave the proof's model of the
       multiplier with an ungated stage, and four modules that would get a
       gate have no scan_en, so a gate with its test enable tied low would
       stop a chain in shift.
     - low
     - The multiplier's two gates sit in ctp_dot_product and the multiplier
       takes their two clocks, as the proof's model now does. Every module
       with a gate has a scan_en input.
     - ``make mutant-proofs``, ``make tile-scan-sim``, ``make top-scan-sim``
   * - W6
     - A gated rec_data would be unknown at the tile's port from power-up
       until the first record, and stale across a reset.
     - low
     - The gate of rec_data also opens in reset and once after each record,
       which clears the register, so rec_data reads zero between records
       as before.
     - ``make four-state``, every bench run


Veto ECO
========

Rows V1 to V5 are the findings of the review of the release 2.1 veto ECO plan
(*ulexite-ctp specification*, section Release 2.1: veto ECO), each a case
worked through the plan and the ECO's plan and net reports. V1 was found by
the equivalence proof of the first ECO netlist, before the review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test
   * - V1
     - With VETO_QUIET set, a frame with a pair flag and a cluster count of
       3 was vetoed: the first gates compared only count bits 6 to 2.
     - high
     - The count above 2 takes bits 1 and 0 as well (an a21oi and an
       inverter more).
     - ``make equiv`` (the ECO's netlist against the RTL), +test=veto on the
       final netlist in the sign-off
   * - V2
     - The four new flops went onto chains 0, 0, 4 and 11, so that chain 0
       had 673 top flops and 1,869 shift cycles, where the specification
       gives 1,867, and the hand-off chain order had to change.
     - medium
     - Placing the flops on other chains, to keep every chain within one
       flop, was tried: it put the bank copy of bank 1 behind a map entry
       flop on a deeper gated clock, with 0.001 ns of hold slack on that
       scan path. Each new flop now stays ahead of a flop on its own clock
       leaf, and among those on the chain with the fewest top flops. Chain 0
       keeps 673 top flops and 1,869 shift cycles (74.8 us at 25 MHz), which
       the specification now gives for release 2.1, and the hand-off's chain
       order is written from the ECO's netlist.
     - ``make top-scan-sim``, ``make check-floorplan`` (chain lengths
       against the ECO's chain log), hold slack of ``make signoff-top``
   * - V3
     - The four RESET_B pins joined tie-high nets that already drove 8
       loads, one over the kit's fanout limit.
     - low
     - A tie-high is taken only if it drives fewer than 8 loads.
     - electrical check of ``make signoff-top``
   * - V4
     - The plan's tables left out the new flops' scan enable and reset pins,
       and called the shadow's load select inverted, though it is run's own
       active-high write select.
     - low
     - The tables list every pin of the new flops, and the text names the
       select as active high.
     - reading of the specification
   * - V5
     - The RTL change stands in rtl/, not as a patch applied to a copy, so
       release 2.0's top rebuilds only from the history of the checkout.
     - medium
     - No change to the layout of the repository: the release asks for the
       change in rtl/ and the model. Release 2.0's RTL is taken from its
       commit by make, its rebuilt layout is checked against the released
       DEF's SHA-256 before the ECO starts, and CI fetches the history where
       a checkout lacks it. Closed by release 3.0, whose base RTL holds the
       change: main builds both levels from rtl/ alone and no longer needs
       the history, and release 2.1 rebuilds from its commit 6ba9391.
     - ``make top-release-check`` at commit 6ba9391, CI on a clean clone
       of release 3.0


Release 3.0
===========

Rows T1 to T5 are the findings of the review of the release 3.0 plan
(*ulexite-ctp specification*, section Release 3.0: 166.7 MHz), each a case
worked through the plan and the layouts of run r30-c. Timing figures were
taken with the timing study's script on the final layouts and parasitics of
r30-c and release 3.0's constraints, at slow for setup and fast for hold.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test
   * - T1
     - The plan gives each tile port group its own outside share (2.90 to
       4.40 ns) and the tile's constraints follow it, but the tile's sign-off
       configuration still asks for at least 4.0 ns of input and output delay
       at every port. Its sdc check on the tile of r30-c fails on 69 cfg
       inputs at 2.90 ns, 54 win inputs at 3.65 ns, 64 rec outputs at 3.00 ns
       and 4 scan outputs at 2.95 ns, so the tile cannot be signed off as
       planned.
     - high
     - The port entries of signoff/ctp_tile.toml take the plan's shares. The
       general entry holds the smallest (2.90 ns in, 2.95 ns out), and named
       entries tighten it for win (3.65), rst_n and scan_en (4.15), scan_in
       (4.40) and rec (3.00).
     - sdc check of ``make signoff-tile``
   * - T2
     - The plan runs every SRAM clock 0.6 ns early and says that the top's
       sample SRAMs allow about 0.70 ns. The tap rule bounds the advance from
       below only, it is applied to placement estimates before repair and
       routing, and the upper nets of a branch lie about 0.2 ns apart. On
       r30-c, A_CLK leads the clock of its read registers by 0.65, 0.54, 0.93
       and 0.98 ns in tile engines 0 to 3 and by 0.67, 0.81, 0.95 and 0.95 ns
       at top SRAMs 0 to 3. Engine 1 gets less than the 0.6 ns the rule
       promises. A_MEN of top SRAM 3 lost 0.80 ns of setup (+1.406 ns in the
       timing study, +0.610 ns now), and only a new repair of that path kept
       it positive.
     - medium
     - Each tap of the branch is now timed with the new buffer in place, as
       the lead of A_CLK over the clock of the read registers on the placed
       tree, and the tap nearest a target that leads by at least a minimum is
       kept: 0.7 and 0.6 ns in the tile, 0.4 and 0.3 ns at the top, whose
       read missed by only 0.05 ns and whose write data and read enable kept
       0.70 ns with a balanced tree. No delay cells were added, because the
       placed leads came out at 0.75 to 0.81 ns in the tile and 0.36 to 0.50
       ns at the top. In release 3.0 the flow printed each lead and the taps
       it tried, but did not stop outside a window. Release 4.0 holds each
       routed lead to a window in the ECO stage and stops outside it (row
       E3).
     - clock reading of the release 3.0 sign-off layouts in *Closure at
       6.000 ns*, slack check of ``make signoff-top``
   * - T3
     - The new buffer is placed beside its SRAM, so the long wire from the
       tap hangs on a shared net of the tree. In the tile about 450 um run
       from clknet_3_1__f_clk to engine 1's buffer, whose input sees 189 ps
       of slew against the tree's aim of 150 ps. With the four buffers on
       their taps, the 816 registers below clknet_3_1__f_clk are clocked
       0.090 ns later and the 2,848 below clknet_3_3__f_clk 0.035 ns later
       (tree stage, placement estimate), and the tile's register spread is
       0.225 ns against 0.152 ns in release 2.0. At the top the 703 registers
       below clknet_12_3__f_clk are 0.076 ns later and the 683 below
       clknet_12_8_0_clk 0.036 ns later, among them the unpacker's
       write_second, which starts the A_MEN path of SRAM 3.
     - low
     - The new buffer is placed beside the tap's driver, so that the long
       wire is the SRAM's own net and the shared nets keep their load. The
       clock tree figures of release 3.0 give the skew of both levels with
       the change.
     - register clock arrivals of the timing study on release 3.0's
       layouts, clocks check of ``make signoff-tile`` and ``make
       signoff-top``
   * - T4
     - The plan's SRAM table compares different pins. Its release 2.1
       address setup figures are control pins (+3.720 ns at A_MEN of tile
       engine 1, +1.406 ns at A_MEN of top SRAM 3, which is not the worst of
       the top), and its release 3.0 figures are A_ADDR alone. Its release 3.0
       tile hold of address and control (+0.164 ns) is the write data of
       engine 1 (A_DIN[42]), whose address and control keep +0.237 ns. Split
       by pin class, address setup goes from +4.196 to +4.024 ns in the tile
       and from +1.646 to +1.285 ns at the top, control setup from +3.720 to
       +2.931 ns and from +0.708 to +0.610 ns, and write data setup from
       +3.158 to +2.395 ns and from +0.705 to +1.030 ns. The table shows a
       gain in the tile's address setup and hides the control pins' loss.
     - low
     - Address, control and write data each get a row in all four columns,
       with the pin and SRAM that set the figure, all from one script run on
       both releases' final layouts.
     - SRAM list of the timing study on release 2.1's and release 3.0's
       final layouts, with the three pin classes apart
   * - T5
     - Other sections still give the figures of release 2.0 and 2.1. In the
       specification these are the opening paragraph (150 MHz), Clock tree
       (skew 0.152 and 0.344 ns, where r30-c has 0.225 and 0.555 ns), Scan
       (chains of 1,196 and 1,194 flops and 1,867 shift cycles, where r30-c
       has 1,196, 1,196, 1,195 and 1,195 flops in the tile and 1,866 on every
       top chain), the clock gates and SRAM wrappers (a 4.0 ns input budget
       and 5.3 ns of a 6.666 ns period), Tile port budgets (4.0 ns and
       6.666 - 0.2 ns), Sizes, Power grid and Workload power. In the
       integration notes they are Clock (2.64, 1.69 and 1.14 ns of mean
       arrival and 0.187 ns of port skew, where r30-c gives 2.71, 1.73 and
       1.17 ns and 0.331 ns) and Scan (the scan_en figures of flat-r2).
     - low
     - These sections take the figures of the release 3.0 sign-off runs, or
       name the release that each figure belongs to.
     - reading of the specification and the integration notes

The other cases held on r30-c: a fit with two bin moves in the last slot of
a frame keeps the schedule (record at S+96 = 652, T_last 654, snapshot 656,
sum_valid 661, no RTL change beyond ctp_cfg_regs), the summary latency stays
at 5 cycles, coefficient and configuration writes keep at least +2.395 ns
(tile) and +0.610 ns (top) of setup at the SRAMs and +0.164 and +0.171 ns of
hold, the slowest coefficient read keeps +0.376 ns, the tile port shares
match the plan and fit (scan_in 3.864 + 1.303 + 0.3 = 5.47 ns against
5.8 ns), scan capture and shift keep their slack with chains balanced within
one flop, the power estimate is sound (at equal activity r30-c draws within
2.2% of release 2.1's layouts), and spares are 1.11% and 1.09% of the logic
cells.


Release 4.0: two-engine derivative
==================================

Rows E1 to E7 are the findings of the review of the release 4.0 plan
(*ulexite-ctp specification*, section Release 4.0: two-engine derivative),
each a case worked through the plan, the RTL built with CTP_E2 and
CTP_ENGINES_PER_TILE=2 and the first routed layouts of ctp_e2_tile and
ctp_e2_top, whose final DEF files have SHA-256 digests beginning f3e29ce3 and
dce3c29a. Timing figures were taken on those layouts and their extracted
parasitics with the derivative's constraints, at slow for setup and fast for
hold, and the top was timed through the tile's timing views. The testbench
ran at two engines per tile.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The pin script derives the pitch of the south pins from the spine's
       width, which gives 3.36 um from x = 813.12 um in the derivative and
       2.88 um from x = 1161.60 um in the full block. The hub joins each pin
       edge to edge with a Metal2 shape at the pin's x (*ulexite-ctp
       integration notes*, section Pins and abutment), so a hub edge drawn
       for one product cannot abut the other. With sum_valid aligned, every
       later slot is 0.48 um further off, and scan_out[15] in slot 328 lies
       157.44 um from its place in the full block's pattern. The plan names
       no pitch agreed with the hub, and *ulexite-ctp pin order* gives only
       the full block's pitch and positions.
     - high
     - Fixed. The top's pins take the full block's pitch of 2.88 um and gaps
       of 8 pitches in both products, centred on the spine, and the pin
       script stops if they do not fit. The derivative's pins run from
       x = 886.08 to 1830.72 um, 275.52 um west of the full block's, as
       *ulexite-ctp pin order* now states.
     - ``make check-floorplan`` with PRODUCT=e2, holding every pin's x to
       the derivative's table, and the pin lines of the top's floorplan log
   * - E2
     - A chip team that integrates ctp_e2_top finds only the full block's
       figures. The integration notes give 20 SRAMs, 33 VDD straps at
       x = 33.76 + 100k um, 330 and 320 feed points, 1,866 shift cycles and a
       clock insertion delay of 2.71 ns at slow. The derivative has 12 SRAMs,
       27 VDD straps at x = 63.84 + 100k um and 28 VSS straps at
       x = 13.84 + 100k um, 216 and 224 feed points and 1,284 shift cycles,
       and its insertion delay is not given. *ulexite-ctp interface*,
       section Tile ports, names ctp_tile only. Neither document says that
       a frame's summary now leaves 1,145 cycles (6.87 us) after the frame's
       last sample word, against 665 cycles (3.99 us) in the full block,
       which the trigger's latency budget must allow.
     - medium
     - Fixed. The integration notes have a section for the derivative with
       its outline, pins, straps, feed points, chains, clock at the port
       registers and the 1,145 cycles to its summary; the pin order gives
       its pin positions, and the interface its schedule constants and
       engine numbering.
     - reading of the documents against the derivative's sign-off runs,
       ``make handoff`` with PRODUCT=e2
   * - E3
     - The plan says that the flow holds each SRAM's routed lead to a window
       and refers to section SRAM clocks under Release 3.0, which defines no
       window. That section chooses the lead on the placed tree, the flow of
       this commit only prints the routed lead, and no window is given
       anywhere in the plan. On the first layouts the tile's routed leads
       were 0.816 and 0.818 ns, and three of the top's four lay outside 0.5
       to 0.7 ns. A step after routing that moves or resizes each SRAM's
       clock buffer brought them to 0.726 and 0.752 ns in the tile and 0.522
       to 0.640 ns at the top. In doing so it turned engine 0's buffer from
       sg13g2_buf_8 into sg13g2_buf_4 on a net of 0.089 pF, so A_CLK of that
       SRAM sees 0.229 ns of slew at slow and 0.14 ns at typ, against 90 ps
       for the largest clock slew of release 3.0's tile and the sign-off's
       limit of 150 ps at typ.
     - medium
     - Fixed. The plan gives each level's window with its reason (tile 0.6
       to 0.8 ns, top 0.5 to 0.7 ns). The ECO stage times each routed lead
       on the sign-off's extraction, moves or resizes the buffer of a lead
       outside its window with the slew at A_CLK held to the tile's tree aim
       (0.15 ns) or the top's 0.375 ns, and stops the flow if a lead stays
       outside; the final layout's leads are checked again.
     - the flow's lead check on the final layout of each level, which fails
       outside the window, clocks check of the derivative's sign-off runs
   * - E4
     - The locked limits give the derivative's outline as ceilings of 0.66
       and 4.7 mm2, where the full block's limits hold its frozen outline
       (1,097,600 and 6,781,500 um2). A tile up to 786 um wide, or a top
       grown by 70,255 um2, would still pass sign-off while the hub edge and
       the chip floorplan moved. The top's ceiling was set for a spine of
       1074.48 um and keeps only 1.5% over the built die. The planned sizes
       of 28,000 and 60,000 cells let the size check pass a tile of up to
       42,000 cells, so even a tile built at four engines (25,789 cells)
       passes it.
     - medium
     - Not changed: the limits are locked for this release. The record check
       holds die_area_um2 and the cell counts of every signed-off run to
       within 2% of runs/signoff.csv, so a tile 786 um wide (+9.8%) or one
       built at four engines fails the derivative's sign-off. The outline
       is fixed in flow/tile/settings.tcl and checked by the floorplan check.
     - lock, goals and size checks of the derivative's sign-off runs
   * - E5
     - The plan widens the tile from 668.16 um to 727.68 um as the next width
       on the 0.96 um grid that puts a strap of each supply in the rows east
       of each SRAM, but 716.16 um already does. A floorplan and grid of the
       synthesized tile at that width draws VDD at x = 658.08 um and VSS at
       x = 708.08 um beside the SRAMs, at full height and symmetric about
       the centre line (8.08 and 708.08, 58.08 and 658.08). That tile is
       9,667 um2 smaller and gives a die of 2716.32 x 1697.22 um (4.610 mm2,
       1.600:1). The plan's starting utilization of 63.6% is the placed and
       repaired figure (277,567 um2 in 436,617 um2 of rows). The synthesized
       logic with its scan growth fills 60.2% at the start, below the 68% of
       the specification, and the plan gives no reason for that beyond the
       strap rule. The spine rule's value of 1228.52 um comes from the
       floorplan's 771,477 um2, not from the 771,293 um2 in the rule, which
       gives 1228.23 um.
     - low
     - Fixed. The tile is 716.16 um wide, the plan gives its starting
       utilization (61.6%) with its reason, the floorplan check takes 61.1%
       as the tile's lower bound, and the spine rule quotes the floorplan's
       logic figure.
     - tile floorplan and grid logs (strap positions, check_power_grid on VDD
       and VSS), the top's floorplan log, ``make check-floorplan``
   * - E6
     - At two engines the bins test never gives the last slot of a frame
       (cell 127, tile 3, engine 1, slot 15, S = 1036) a fit with two bin
       moves. Its case index (k + 3 x engine, plus 8 in frame 3, mod 12)
       gives that slot case 0 (one move) and case 8 (none), while at four
       engines the last slot (cell 127, S = 556) gets case 4, three
       iterations. The case holds in the RTL, because ctp_fit_result emits
       the record at S+96 whatever the iteration count, but no run at two
       engines shows it.
     - low
     - Fixed. At two engines frames 1 and 3 shift the cases so that the last
       slot gets a three-iteration fit, and the test requires it there.
     - +test=bins at two engines per tile
   * - E7
     - Some figures of the plan differ from its runs. Chains 0 to 8 of the
       top hold 655 top flops and chains 9 to 15 hold 654 (1,284 and 1,283
       flops with the tile part), not 655 on all 16. The tree step logs the
       tile's leads on the first placed tree as 0.727 and 0.790 ns, not 0.69
       and 0.76 ns. The floorplan paragraph places the hub in the spine,
       though the hub abuts the south edge outside the block. Section Sizing
       parameter still calls two engines not used and ends with
       ENGINES_PER_TILE = 4, although release 4.0 builds it as a product.
     - low
     - Fixed. The plan's figures are those of the signed-off layouts, the
       floorplan paragraph names the sample port, and section Sizing
       parameter names both products.
     - reading of the specification against the floorplan, place and tree
       logs

The other cases held. A fit with two bin moves in the last slot of a frame
(S = LAST_SLOT_START = 1036) reads its third iteration in cycles 1084 to 1099
and ends its slot in cycle 1099, and the engine's next slot starts at 1100.
Its record reaches the tile port at 1132 and the map at 1134
(LAST_MAP_WRITE), two cycles before the snapshot at 1136 (SNAPSHOT_CYCLE,
frame cycle 112 of frame f+2), and sum_valid follows at 1141. The testbench at
two engines per tile gives a summary latency of 5 cycles and 125.0 fits per
1000 cycles, and its thirteen runs pass at seeds 1 and 3. A configuration
word for engine 8 to 15 decodes with engine_exists low, so a write lands on
no engine and counts nothing, a read is rejected in ERR_READ and a broadcast
write reaches all eight engines, as *ulexite-ctp interface*, section Request
outcomes, states, and the workload run checks each of them. A coefficient
access while the engines run is rejected in ERR_COEF_BUSY, and the engines
turn idle 914 cycles after the last record of the last fitted frame. A window
read whose cell's next word arrives in the same cycle goes to another ring
slot. The window of frame f reads slots 2f and 2f+1 (mod 4) during frame f+1,
whose words go to slots 2f+2 and 2f+3, and its last read (cycle 1019) and last
flag sample (cycle 1004) end before slot 2f is cleared at 1024. The two writes
of each word take at most 8 of the 14 read positions of a window, so the four
reads always fit.

On the layouts the slowest coefficient read keeps +0.489 ns at slow (engine 0,
lead 0.726 ns) and the slowest sample read +0.41 ns (SRAMs 0 and 1, leads
0.544 and 0.522 ns). SRAM address hold keeps +0.15 ns in the tile and
+0.11 ns at the top at fast, and the SRAM inputs keep at least +3.66 ns
(tile) and +0.96 ns (top) of setup. Through the tile's timing views the top's
paths into and out of the tiles keep +0.73 ns (scan_in), +2.80 ns (rst_n),
+3.02 ns (win), +3.34 ns (cfg) and +3.57 ns (rec) at slow and at least
+0.22 ns of hold at fast, and in the tile's own run every port path keeps at
least +0.53 ns. The tightest, scan_in, reaches the tile pin about 4.0 ns
after the tile's mean register clock, so its share of 4.40 ns keeps the
0.3 ns margin of the rule with about 0.06 ns to spare. The tile's four chains
hold 629 flops each and the longest top chain 1,284, which shifts in 51.4 us
at 40 ns, and shift mode keeps +21.08 ns (top) and +22.52 ns (tile) of setup
and +0.108 and +0.083 ns of hold. The power estimate holds. With release
3.0's breakdown scaled part by part (registers and tree by the register
count, the coefficient SRAMs by two of four, the logic by cells), the tile
comes to about 7.7 mW against its limit of 9.0 mW. The top's own cells stay
under 18.5 mW, because sample reads, records, map writes and summaries come
half as often per cycle, which gives about 49 mW against 56.0 mW. The
outline tables match the floorplan logs apart from E5, the top routes with no
router violation, and spares are 1.07% of the logic cells at both levels. Not
run for this review were a sign-off run of either level, flat timing on both
netlists, static IR drop, the scan shift simulation and the netlist runs of
the testbench.


Release 5.0: memory BIST
========================

Rows M1 to M13 are the findings of the review of the release 5.0 plan, worked
through *ulexite-ctp specification*, section Release 5.0: memory BIST, with
the sections that it refers to, *ulexite-ctp interface*, section Memory BIST,
with its rows under Registers, Request outcomes, Ordering, Tile ports and
Two-engine derivative, *ulexite-ctp integration notes*, section Production
test of the SRAMs, the release 4.0 records and the Liberty, abstract and
Verilog models of both SRAM macros.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The plan gives the full tile about 14,700 um2 of rows at 68% for the
       BIST, up to a width of 1087.72 um. That figure is the room of a
       1088.64 um tile, the first width that moves the east tiles to 2300 um
       (die 7.03 mm2). On the 0.96 um core grid the widest tile that keeps
       them at 2200 um is 1087.68 um with 13,991 um2, and its spine (1106.88
       to 2180.64 um on the site grid) is 1073.76 um wide, under the
       1074.48 um of section Die. With the stack on the 7.2 um gcell grid and
       145 um corridors on both sides, the widest tile is 1080.96 um (spine
       from 1100.16 um, stack at x = 1245.60 um, corridors 145.44 and
       150.56 um), which holds 9,327 um2 more. The tile's logic with its scan
       growth is already 508,987 um2 (439,576 um2 and 4,782 flops at release
       1.0's 14.5 um2 each), so the BIST may take 10,063 um2. The estimate of
       9,800 um2 leaves out the tile's command decode and status answer path
       and keeps about 260 um2. Any growth also moves what the top derives
       from the spine. The pin script centres the 305 south pins on it, so a
       tile of 1068.48 um moves every pin 0.48 um and one of 1080.96 um
       6.72 um off the positions of *ulexite-ctp pin order* that the hub
       abuts, and from 1069.44 um the stack rounds to x = 1245.60 um.
     - high
     - Derive the tile's room from the top's rules (at most 1080.96 um wide,
       logic with scan growth under 519,050 um2) and count every tile part of
       the BIST in the estimate. Make the tile's part smaller, for example by
       recording the failing read's 13-bit step number, decoded to
       background, element and address when read, in place of the 30-flop
       tag pipeline. Set the full block's south pins at the positions of the
       pin order and the stack at a stated x, instead of deriving both from
       the spine.

       Done: the controller records the failing read's 13-bit step count and
       decodes it when read, and a refused start counts in ERR_COEF_BUSY.
       Synthesis puts the tile's BIST at about 9,900 um2 and its logic with
       scan growth at 521,230 um2, over the 519,050 um2 that 270 rows allow, so
       the full tile was derived again at 272 rows and 1077.12 um. The east
       tiles stay at 2200 um and the stack at x = 1245.60 um with corridors of
       149.28 and 150.56 um. The pins stay centred on the spine and lie 4.80 um
       east of release 4.0's, as *ulexite-ctp pin order* now gives them.
     - the synthesis record's BIST count of ctp_tile against 519,050 um2
       before the outline is drawn, ``make check-floorplan`` on the new top
       (corridors, pins against the pin order)
   * - M2
     - The BIST adds about 17 nets to each valley (eight address bits, three
       enables, the select, the block and two class bits shared by the pair,
       and a fail bit from each SRAM), and the plan counts no tracks for them.
       The macros' BIST pins lie in the middle of their pin edge (x 283 to
       314 um of 596.48 um), so each bus runs halfway into its valley. In the
       full tile the buses leave the controller at the pin edge and enter
       valleys 0 and 1 at the east ends of the pin edges of SRAMs 1 and 2
       (x 576 to 626 um), where release 4.0's global route already ends
       8 edges over the adjusted capacity. In the derivative's top they
       enter the lower valley through its mouths, where 22 of the 24 edges
       that stay over the adjusted capacity lie (run record *Two-engine
       derivative*, section Global route overflow of the derivative's top). At the full top, the stack
       that M1 moves to x = 1245.60 um has its east edge 3.68 um from the
       VDD strap at x = 2033.76 um. The same move of the derivative's stack
       (ovf-8, 1.60 um from a strap) gave 39 edges over and -0.367 ns.
     - medium
     - Run a trial global route of each level with the BIST nets before RTL
       freeze, and hold the edges over the adjusted capacity at the valley
       mouths to release 4.0's (tile 8, full top 0, derivative top 24). Let
       one shared bus enter each valley by the mouth on the controller's
       side, and choose the stack's x with a trial route rather than by
       rounding.

       Done: each level was routed globally with the BIST before the layouts
       were taken, with release 4.0's scripts and with stacks and straps
       planned together. The full top and the derivative's tile end with 0
       edges over, the full tile and the derivative's top with 4 each, which
       stay open.
     - global route of each level in a trial run with the BIST, its
       congestion report at the valley mouths
   * - M3
     - Section Request outcomes of *ulexite-ctp interface* calls the engines
       idle when run was clear at the last two frame boundaries, but section
       Memory BIST counts a start with run set as one while the engines are
       not idle. With run written in cycle x and a start presented in x+20,
       300 cycles before the next boundary, the first accepts the start and
       the second rejects it with ERR_BIST. An accepted start can also meet
       a boundary B in its own decode cycle, because the test counts as
       running only from t+2. Presented in t = B-1 with run set, it passes a
       check that still sees the two earlier boundaries, run_active is
       sampled as 1 at B, and the fit's window reads (from B+16) and
       coefficient reads (from B+48) fall in the blocked cycles. The fits of
       blocked reads then leave records and a summary (B+661) during the
       test.
     - medium
     - Accept a start only with run clear and the engines idle, and count a
       boundary as one with run clear from the cycle in which a start is
       accepted. State the one rule in both sections.

       Done as proposed. A start is refused with run set, and the frame timer
       counts a boundary during a test as one with run clear.
     - testbench runs of a start with run set before any boundary (ERR_BIST)
       and of a start one cycle before a boundary with run set (no record or
       summary until the test ends)
   * - M4
     - A coefficient read presented in t-1 and a start presented in t are
       both accepted, and the interface gives no outcome for the pair. If
       the read takes the start's path one cycle ahead, it reaches its
       tile's cfg pin register in t+2 and is done only if the tile takes a
       single register from there to A_MEN, because the tile blocks its
       SRAMs from t+4. The plan does not state that depth. One more stage
       puts the read in t+4, where it is blocked, and the answer, sent in
       its fixed cycle, carries the capture register's last word. A
       coefficient write presented in t-1 is lost the same way, which the
       test then overwrites.
     - medium
     - State that every coefficient access presented before the start word
       is done before the tiles' first blocked cycle, and that such a read
       is answered with the SRAM's old word. Hold the tile's path from its
       cfg pin register to A_MEN to one register, or delay the tiles' block
       by the difference.

       Done: the interface states that a coefficient access or status read
       accepted before a start is completed and answered as usual.
     - a testbench run with a coefficient read of each tile in t-1 and the
       start in t, the answer compared with the word written before
   * - M5
     - Sample words during a test are checked as usual, the duplicate check
       included, but no arrival bit is set before the test ends, and the
       arrival bit is the only record per cell and period that the plan
       keeps. A word of cell 5 at period cycle 8 during a test and its repeat
       at cycle 100 must give ERR_DUPLICATE, which the arrival bits cannot
       give. If the test ends at cycle 200 of that period, a third word of
       cell 5 at cycle 300 must be dropped (the first wins), but it finds its
       arrival bit clear, is stored and makes its windows complete.
     - medium
     - Set the arrival bits during a test as usual while the writes are
       blocked, and clear all of them in the first cycle of the first period
       that starts after the test ends, from which words are stored again.
       The duplicate check then works unchanged, and the frames that section
       Memory BIST gives stay the first complete ones.

       Done: the interface states that a repeated word whose first copy came
       during the test is not counted, and the first word after the test is
       stored. The model follows that rule.
     - a testbench run with a repeated cell word during a test and a third
       after it ends (ERR_DUPLICATE for both, that cell's windows of the
       period incomplete)
   * - M6
     - The plan claims a check for every functional pin. The macros' model
       does nothing when A_MEN is high without a write or a read, and a
       write with A_REN high only updates the output latch (write-through),
       which no capture follows. A_MEN and A_REN stuck at 1 therefore escape
       every check on both macros, as A_BM stuck at 1 does, though the table
       says that a stuck enable loses a write or a read. The table leaves
       out A_BM (48 and 64 pins). For the sample SRAMs the known-answer fit
       asks only for distinct values per cell, slot and half-word. Distinct
       values that are all even in a lane hide A_DIN and A_BM stuck at 0 on
       that lane's bit 0. One code step of a sample moves A by a_i, which for
       a coefficient under 1.0 (1024) moves the energy by less than one step,
       so a stuck low bit need not change any record. The coefficient
       procedure holds. It catches every stuck A_ADDR, A_DIN and A_BM bit,
       A_MEN, A_WEN and A_REN stuck at 0 and A_WEN stuck at 1, with address 0
       written first or last.
     - medium
     - List the pins that no check can see, with the model's reason why they
       do no harm (A_MEN, A_REN and A_BM stuck at 1, and bits 15:12 of each
       sample lane in A_DIN and A_BM). Derive the known-answer pattern by
       fault simulation on the model, so that every other stuck pin of a
       sample SRAM, both ways, changes at least one record or summary, and
       state that rule.

       Done: the specification lists A_BM, the stuck-at-1 enables and the
       unread sample bits that no check can see, and gives the known-answer
       pattern's rule. The planted-fault unit testbench shows each check
       failing on stuck pins.
     - a run of the model with each sample SRAM pin forced to 0 and to 1
       against the known-answer pattern, and a testbench run of the
       coefficient procedure with each coefficient SRAM pin forced
   * - M7
     - The production test says that shift and capture never touch the
       arrays, because scan_en holds A_MEN and both BIST enables low.
       Capture runs with scan_en low, so the loaded state drives the SRAMs.
       A pattern that loads the top's controller with select, memory enable
       and write set raises A_BIST_EN and A_BIST_MEN when scan_en falls, at
       an untimed point of the cycle, and the capture edge writes the BIST
       word. An engine loaded with sram_write set writes a coefficient word
       through A_MEN in the same way. A scan test after the BIST and the
       reload therefore alters coefficients, and the known-answer fits then
       fail good parts.
     - medium
     - State that a scan capture can write every SRAM through either port,
       and order the production test so that the scan test runs before the
       BIST, the pin checks and the reload, or these are repeated after it.

       Done: the integration notes state that a capture cycle can access the
       SRAMs and that the scan test runs before the SRAM test, or the SRAM test
       and reload are repeated after it.
     - the scan shift simulation with one capture in which the top's
       controller is loaded running, showing the write at a macro, and a
       reading of the integration notes
   * - M8
     - The plan puts the test's SRAM activity at about twice the workload's.
       The workload reads a coefficient SRAM in 0.32 of the cycles (20.5
       words per 64-cycle slot) and accesses a sample SRAM in 0.38 (four
       reads per window, two writes per word), against every cycle in the
       test, half of them writes. With the typical Liberty's energies (48.4
       and 37.8 pJ per write and read of the 256x48 macro, 63.4 and 49.6 pJ
       of the 256x64 one) the SRAMs draw about 7.2 and 9.4 mW each at
       166.7 MHz, 153 mW for all 20 (95 mW for the derivative's 12), against
       78.69 mW for the whole block on the workload (signoff-r40-top).
       Scaled with the power, the top's static drop of 0.486% becomes about
       1.3%, near its share of 1.5%. The test is the at-speed check of every
       SRAM, and no run measures the drop that it runs under.
     - medium
     - Give the test's access rate and power in the plan, and run the static
       IR drop of each level once with the test's activity from a simulator
       run of the test, against the same shares.

       Done: the specification gives the test's SRAM activity as about three
       times the workload's. The IR drop during a test is not measured, which
       stays open.
     - static IR runs of ctp_tile, ctp_top and both derivative levels on the
       test's activity, recorded beside the workload's
   * - M9
     - Section Tile ports has the top send the start two cycles after its own
       controller starts. With the top blocking from t+2 that is the cfg
       port in t+4, the tile's pin register in t+5 and a block from t+6 at
       the earliest, against t+4 in the cycle table, which needs the start
       on the port in t+2. A status read presented in t+2, which a test
       allows, would then be due in the same port cycle as the start. A tile
       learns of the start in t+3 and shows running from t+4, but a read
       presented in t+2 may return the status of t+3 (cycles r+1 to r+8),
       when the tile still shows the last test's done, so the row Status
       read during a test fails for it. The same row promises done 0 up to
       t+5,130, where the window rule gives it only up to t+5,118. For a
       tile alone, no cycle of its test is given from its cfg transfer.
     - low
     - Send the start on the cfg port in t+2, the cycle in which the top's
       controller starts. Apply the row to reads presented from t+3 to
       t+5,118, and give the tile's cycles from the cycle c of the transfer
       at its port (block c+2, first access c+4, last access c+5,123, done
       c+5,128).

       Done: the tile's command order and block cycle are stated in the
       interface's Tile ports, and the row of a status read during a test is
       bounded to cycle t+5,118.
     - testbench runs with status reads of a tile presented in t+2, t+3 and
       t+5,118 to t+5,130, and the tile's own bench with a start on its cfg
       port
   * - M10
     - BIST_CONTROL is listed as RW with reset 0, but a read returns the
       summary. After a write of 0x000002 (bit 0 clear), section Ordering
       (write then read of one register) gives a read of 0x000002 and
       section Memory BIST gives 0. A write with bit 0 clear has no stated
       outcome, and during a test the row for a register write other than a
       start says that it is written as usual. The counter table still
       describes ERR_COEF_BUSY as coefficient accesses while the engines are
       not idle and ERR_READ without BIST_COEF_n, though both now count
       rejected status reads and ERR_COEF_BUSY also counts accesses during a
       test.
     - low
     - Give BIST_CONTROL as a write of bit 0 that starts a test and a read of
       the summary, where the other bits and a write with bit 0 clear change
       nothing and count nothing. Leave it out of the write-then-read row and
       add the new causes to both counters.

       Done: BIST_CONTROL is write to start and read for the summary, a write
       with bit 0 clear has no effect, the ordering row names the exception,
       and the counters' causes are updated.
     - a testbench run that writes BIST_CONTROL with bit 0 clear, reads it
       back and reads both counters after rejected status reads
   * - M11
     - The derivative's spine must lie on the 0.48 um site grid inside
       channels of 18.90 um, which gives 735.36 to 1980.96 um, 1245.60 um
       wide, not 1246.04 um. The logic that 37% of it holds is 782,201 um2,
       12,141 um2 over 770,060 um2, not 782,474 and 12,414 um2. Between the
       two figures the rule asks for a spine that east tiles at 2000 um
       cannot give, and at 2100 um the die is 4.78 mm2 against the limit of
       4.7 mm2. The top's estimate also leaves out ERR_BIST (16 flops with
       their saturating increment, about 1,200 um2), the read-back of
       registers 0x0E and 0x30 to 0x33 and the forwarding of 0x20 to 0x2F,
       and it counts scan flops (63.5 um2) where the floorplan reads the
       synthesized cells before scan.
     - low
     - Use 782,201 and 12,141 um2, count the top's registers and counter in
       the estimate, and compare the two in the floorplan's unit.

       Done: the specification uses 782,201 and 12,141 um2. With the BIST the
       derivative's spine logic reads 780,762 um2, which needs 1243.31 um of
       spine, so its east tiles stay at 2000 um.
     - the synthesis record's count of ctp_e2_top and the logic and spine
       lines of its floorplan log
   * - M12
     - Some statements of the plan disagree or leave a part out. The flops of
       the area table add to 104 for four SRAMs (18 + 30 + 4 x 13 + 4 x 1)
       and 76 for two, not 100 and 74, though the areas add up. Section Macro
       clock launches the BIST inputs in the tile's centre (x = 533.76,
       y = 514.08 um), which is the 20 um gap between the backs of SRAMs 1
       and 2, while section Controllers puts the controller beside the
       configuration registers at the pin edge, about 0.7 mm east of the
       macros' BIST pins. The production test counts about 400 packets for
       the pin checks and the reload, but the full block needs 562 (18
       broadcast writes, 288 reads and 256 reload writes), or 832 with the
       writes made per engine, and only the derivative comes near 400 (418).
       The gate table still loads u_sram.read_data on read_q alone, so BIST
       reads left out of that enable would be compared against the last
       functional word.
     - low
     - Correct the counts, place each controller in one stated spot and time
       the BIST inputs from there, and add the BIST read to the enables of
       the capture gates of both wrappers.

       Done: the estimates are replaced by the synthesized parts, the tile's
       controller lies at its pin edge, the packet counts are given, and the
       capture gate also opens after a BIST read.
     - reading of the specification and the integration notes against the
       synthesis record and the floorplan
   * - M13
     - The wrappers' assertion excuses a change of A_BIST_EN whenever
       scan_en is or was high, which within a run never ends. A run that
       raises scan_en in mid-test, resets and starts a second test then
       checks nothing of the second test's entry and exit, which is the case
       that the exit order under reset is meant for.
     - low
     - Excuse a change only from scan_en's rise to the end of the next
       reset.

       Done: the assertion excuses a change only where scan_en is high in the
       cycle before or after it, and checks from the first reset of at least 3
       cycles on.
     - a testbench run with scan_en raised in mid-test, a reset of 4 cycles
       and a second test cut by a reset, and a mutant that swaps the order
       of the select and memory enable flops, which the assertion must catch

The other cases held. The algorithm table gives 2 x (256 + 4 x 512 + 256) =
5,120 access cycles, which are t+4 to t+5,123 at the top and t+6 to t+5,125
in the tiles. A fault in word 255 of the last SRAM in element 5 of the
checkerboard background is read in t+5,123 at the top, captured at the end
of t+5,124, compared at the end of t+5,125 and recorded with element 5,
background 1 and address 255 at the end of t+5,126, a cycle before done, if
each of these steps takes one cycle, and the tiles keep the same margin two
cycles later. Two SRAMs that fail in one
read each keep their own fail flag and first miscompare, because comparator
and status are per SRAM and the tag is common to SRAMs that run in lockstep.
The reads presented in t+5,118 and t+5,130 follow from the window of cycles
r+1 to r+8, one cycle inside the tightest bounds (t+5,119 and t+5,129). With
rst_n low for the minimum 4 cycles from L, stage 1 is low in L+1 to L+4,
stage 2 in L+2 to L+5, and stage 3 and each tile's port register in L+3 to
L+6. The memory enable falls at the edge that ends L+3, the select at the end
of L+4 and the block at the end of L+5, in the top and in every tile alike,
from any step of a test, from the entry cycles t+2 and t+3 (one select pulse
with both enables low) and from a start still on its way to the tiles, whose
pin register the same reset clears. A_BIST_EN reaches a macro its lead (0.5
to 0.8 ns) plus the flop's delay and up to about 1.1 mm of wire after the
macro's own edge, about 1.5 to 2.5 ns at slow and about 1 ns at fast. That
lies in the clock's high half, so a clock select in the macro that is not
glitch-free can cut a short pulse, but with A_MEN and A_BIST_MEN low on both
sides of the change the macro makes no access. No timing check covers that
path, since the pin has no arc. The BIST inputs need 0.32 to 0.46 ns of setup
at slow at small slews (A_BIST_MEN, 0.97 ns at the table's largest) and keep
about 3 ns after the lead, the wire and the uncertainty at both levels. Their
hold, up to 1.08 ns at slow and 0.42 ns at fast (A_BIST_DIN), is covered by
the lead, the flop and the wire from the controller. Both clock pins of a
macro lie 1.5 um apart, so the lead checks read one arrival for both, and
A_DLY serves both ports, so the at-speed test also covers it. For a test that
ends in cycle 5,230, windows are complete again in frame 12 at four engines
and frame 6 at two, as section Memory BIST states. The start clears all
arrival bits and each ring slot is cleared again at least twice during the
test, so a word accepted in t or t+1, whose second half the block at t+2
cuts, leaves no stale bit. A status read of BIST_COEF_n is sent only while
the engines are idle, two boundaries after run was last set, when the last
record (frame cycle 654, or 1134 at two engines) has left, so it never meets
a record in the tile's merge. The BIST command (cfg_write low, cfg_broadcast
high) collides with no transfer that the top sends, because the top rejects
broadcast reads and no other register access reaches a tile. In the
derivative, reads of BIST_COEF_8 to 15 meet the same rows as reads of engines
8 to 15, and its tile keeps about 27,000 um2 of rows at 68% for a part of
about 7,000 um2. The full top's logic with the BIST fills about 36% of a
spine narrowed by M1. With the controllers idle, the comparator trees still
follow every functional read of the capture registers, about 0.2 mW in the
block by estimate, so the rise stays well under 1%. Nothing was run for this
review. The figures are those of the plan, the release 4.0 records and the
macros' models, and the arithmetic above.
