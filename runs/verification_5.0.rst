Function verification of the memory BIST (release 5.0)
=======================================================

The memory BIST of *ulexite-ctp interface*, section Memory BIST, is checked
inside two of the twelve runs that each level's bench already lists, because
an extra bench does not count at a release. The configuration run
(``+test=config``) holds the start, the status words, the cycles of done and
the cases during and after a test. The reset run (``+test=reset``) holds the
reset in mid-test, the access in the first accepting cycle after it, and
scan_en raised in mid-test. Both products build the same testbench and
reference model. Every run below used the RTL of commit 5311c03 and the
testbench and model of commit 84ad4fc. Commit 4c1c482 changes only two failure
messages, and the configuration and reset runs pass with it at seeds 1 and 2
in both products. The build folders lie under build/bench.

Model
-----

The reference model takes a start only while run is clear, the engines are
idle and no test runs. Any other start counts ERR_COEF_BUSY. An accepted
start clears every arrival bit, and sample words accepted up to the test's
last cycle (t+5,130) are checked and counted but not stored. A frame boundary
inside a test counts as one with run clear. Coefficient accesses in a test
count ERR_COEF_BUSY, and a BIST_COEF_n read follows the rows of section
Request outcomes. After a test every coefficient word holds the checkerboard
word D(a), so fits started with run left set use those words. A reset in
mid-test, or scan_en raised in one, leaves the coefficient words unknown to
the model until they are written or a new test ends.

A status read presented in cycle r may return any of cycles r+1 to r+8, so
the model gives the status as running up to t+5,119 and as done from
t+5,129. Reads between the two, starts within 8 cycles after a status read,
and coefficient accesses, starts and sample words within 8 cycles of the
test's last cycle are reported as notes, and the testbench keeps clear of
them. It drops the hub's sample words within 12 cycles of that cycle.

What the runs check
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Check
   * - reset values
     - BIST_CONTROL and every status word read 0. In the derivative, reads of
       BIST_COEF_8 to 15 get no answer and count ERR_READ 8. Writes to
       BIST_CONTROL with bit 0 clear, BIST_COEF_0 and BIST_SAMPLE_3 change
       nothing. 0x17, which is unmapped again, reads 0.
   * - start while fits run, BIST_COEF_n read while fits run
     - both rejected, ERR_COEF_BUSY 2, no answer, the fit stream goes on
       unchanged
   * - start with run set while the engines are still idle
     - rejected, ERR_COEF_BUSY 1, STATUS shows idle engines
   * - coefficient write in t-4 and read in t-2
     - the read returns the written word, and that word reads D(a) after the
       test
   * - status during the test
     - BIST_CONTROL 0x1 and every status word 0x000004
   * - 130 more starts, a coefficient write and read during the test
     - all rejected, no answer, ERR_COEF_BUSY 132, which also takes the
       counter past 128
   * - register write, a spacing error and a type 3 word during the test
     - the threshold reads back, ERR_SPACING 1 and ERR_TYPE 1
   * - run set during the test
     - CONTROL reads 1, STATUS shows idle engines and no complete bank, no
       record or summary leaves
   * - done edge
     - a BIST_SAMPLE_k read presented in t+5,118 returns 0x000004 and a
       BIST_COEF_n read presented in t+5,130 returns 0x000001. k and n change
       with the seed and between the two runs.
   * - after the test
     - BIST_CONTROL 0x2, every status word 0x000001
   * - run left set over the test's end
     - the two frames after it are fitted with the checkerboard words and
       compared record by record
   * - checkerboard contents
     - one word of every engine (configuration run), words 0, 1, 2, 128 and
       255 of every engine (reset run)
   * - reload by broadcast, then run set
     - records and summaries match the model. Frames from the interface's
       first complete frame on have no incomplete window, and the frame
       before it is partly complete as the model predicts.
   * - reset in mid-test
     - a start in the first accepting cycle after a reset is accepted. After
       a reset at t+1,500 a BIST_COEF_n read presented in R+2 is answered
       with 0, and BIST_CONTROL and every status word read 0.
   * - new test after the reset
     - status while it runs, the done edge, status after it, checkerboard
       contents
   * - BIST_COEF_n read presented 2 cycles before a start
     - answered once, with 0 or with the new test's 0x000004
   * - scan_en high for 4 cycles at t+800
     - outputs are unchecked until the next reset. A start in R+2 after that
       reset runs to its end with every status word 0x000001 and the
       checkerboard read back.

The configuration run now takes 18,393 cycles in the full block (6,599
before) and 23,741 in the derivative. The reset run takes 24,274 (8,238
before) and 28,398. Their watchdogs were raised to cover the tests.

The interface changed twice while the testbench was written. A start with
run set became a rejection, and the rejected starts moved from a counter of
their own (ERR_BIST, 0x17) to ERR_COEF_BUSY. The testbench and model follow
the interface as it stands at commit 5311c03.

A BIST_COEF_n read presented 2 cycles before a start returned 0x000004 in
every run, and the model predicts 0. Both are allowed, because the read may
return the status of a cycle after the start. The testbench accepts either
value for that one read and allows the model's note for it:

.. code-block:: text

   MODEL NOTE cycle 10276: BIST start right after a status read
   cycle 10286: answer tag 0xb2 value 0x000000000004 takes the other value that the interface allows

Checks seen to fail
-------------------

Each change below was made in a copy of the RTL and built in the full block.
The configuration and reset runs were run at seed 1.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - First failure
   * - boundaries in a test count run as set (ctp_frame_timer.sv)
     - config: STATUS reads 0xa01, expected 0xa03 (engines not idle)
   * - words stored during a test (ctp_unpacker.sv)
     - config: cell 0 fitted where its window must be incomplete
   * - second start accepted (ctp_cfg_regs.sv)
     - config: ERR_COEF_BUSY reads 0x2, expected 0x84
   * - start accepted with run set
     - config: ERR_COEF_BUSY reads 0, expected 1
   * - coefficient accesses accepted in a test
     - config: an answer with no read to give it
   * - BIST_COEF_n read accepted while fits run
     - config: an answer with no read to give it
   * - rejected starts not counted
     - config: ERR_COEF_BUSY reads 1, expected 2
   * - checkerboard data of even bits inverted (ctp_sram_bist.sv)
     - config: a checkerboard fit differs; reset: engine word reads
       0xffffffffffff, expected 0xaaaaaaaaaaaa
   * - running kept through reset
     - reset: status after a reset in mid-test reads 0x000004, expected 0
   * - compare of expected-0 even bits always fails (ctp_sram_coef.sv)
     - config: a status word reads 0x00000e during the test, expected
       0x000004; the reset run fails too
   * - arrival bits not cleared at the start (ctp_unpacker.sv)
     - passes. Every ring slot is cleared again at its own period start
       within the test, which spans ten periods, so the change cannot show
       at the ports.
   * - done set as soon as the count ends, while running still shows
     - passes. The change lies inside the cycles around done that the
       interface leaves open to a status read.

Sign-off bench
--------------

``signoff run signoff/LEVEL.toml --only design,bench`` at each level:

.. list-table::
   :header-rows: 1

   * - Level
     - design
     - bench
     - Figures
   * - ctp_top
     - 14 of 14
     - 15 of 15, 5.5 s of simulation
     - 250 fits per 1,000 cycles, latency 5
   * - ctp_tile
     - 14 of 14
     - 15 of 15, 5.6 s
     - 250, 5
   * - ctp_e2_top
     - 14 of 14
     - 15 of 15, 5.7 s
     - 125, 5
   * - ctp_e2_tile
     - 14 of 14
     - 15 of 15, 5.3 s
     - 125, 5

The sign-off runs each test at seed 1 and leaves the veto run out.

Runs by seed and simulator
--------------------------

``PRODUCT=full tb/run.sh`` and ``PRODUCT=e2 tb/run.sh`` ran at seeds 1 and 2
with JOBS=4. Each ran the 13 tests in Verilator, the workload and run stop
in the simulator, and the reset run in the simulator from a random start
state. The full block's script also ran the derivative's workload. ``make
bench-simulator`` ran the 13 tests at seeds 1 and 2 in the simulator for
each product. Every run passed:

.. list-table::
   :header-rows: 1

   * - Script
     - Full block
     - Derivative
   * - tb/run.sh, seed 1
     - 17 of 17, config 0.7 s, reset 1.0 s, random-start reset 9.6 s
     - 16 of 16, config 1.0 s, reset 1.1 s, random-start reset 8.7 s
   * - tb/run.sh, seed 2
     - 17 of 17, config 0.9 s, reset 1.3 s, random-start reset 12.4 s
     - 16 of 16, config 1.1 s, reset 1.0 s, random-start reset 9.4 s
   * - make bench-simulator, seeds 1 and 2
     - 26 of 26, config 2.1 and 1.4 s, reset 2.4 and 2.4 s
     - 26 of 26, config 1.8 and 1.6 s, reset 1.8 and 1.6 s

The configuration and reset runs also passed at seeds 3 to 6 in Verilator in
both products.

Coverage and mutants
--------------------

``signoff run signoff/LEVEL.toml --only coverage,mutants`` at each level,
one level at a time:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all (bar 26 of 30)
     - Mutants, control (bar 14 of 20)
   * - ctp_top
     - 817 of 817
     - 264 of 264
     - 27
     - 17
   * - ctp_tile
     - 335 of 335
     - 104 of 104
     - 29
     - 15
   * - ctp_e2_top
     - 817 of 817
     - 264 of 264
     - 28
     - 15
   * - ctp_e2_tile
     - 335 of 335
     - 104 of 104
     - 29
     - 18

An earlier draw at ctp_top left bit 7 of the eighth error counter's
increment stuck at 0, which no run reached. The 130 rejected starts now take
ERR_COEF_BUSY past 128, and that counter was then removed from the RTL.

These survivors lie in the BIST logic. Except for the last two, each shows
only when an SRAM holds a fault, because the testbench sees a fault-free
macro that writes through a write with its read enable high. Each is
answered by the unit testbench with planted SRAM faults or by the SRAM
wrapper testbench, in the case named below (section Survivor tests):

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Level and number
     - Mutant
     - Answer
   * - ctp_top 94, ctp_e2_top 94
     - rtl/ctp_sram_bist.sv:126: the value after 'end else if (memory_enable
       && !finished) begin' inverted, in the logic of u_tile_0.u_bist.read
     - bist_read_inverted_tile0.sed, case march_tile0_decoder
   * - ctp_tile 103, ctp_e2_tile 101
     - rtl/ctp_sram_bist.sv:53: 'step_block(number) == 5'd0' inverted in
       'step_block(number) == 5'd0 || step_block(number) == 5'(BLOCKS - 1)',
       in the logic of u_bist.read
     - bist_single_read.sed, case march_coef_stuck1 first
   * - ctp_top 110, ctp_e2_top 102
     - rtl/ctp_sram_coef.sv:104: '~|even_bits' stuck at 0 in '~|even_bits',
       in the logic of u_tile_3.g_engine[0].u_engine.u_sram.even_match
     - coef_even_zeros_pass.sed, case march_even_bit
   * - ctp_e2_top 21
     - rtl/ctp_sram_coef.sv:106: 'even_match & odd_match' stuck at 1, in
       the logic of u_tile_1.g_engine[1].u_engine.u_sram.bist_fail
     - coef_fail_never.sed, case march_tile1_rise
   * - ctp_tile 25
     - rtl/ctp_sram_bist.sv:49: bit 3 of 'step_block(number) + 5'd1'
       inverted, in the logic of u_bist.g_status[3].fail_address
     - bist_status3_element4.sed, case march_element4_coupling
   * - ctp_tile 107
     - rtl/ctp_sram_bist.sv:201: '!rst_n' stuck at 1, in the logic of
       u_bist.g_status[2].fail_address
     - bist_status2_cleared.sed, case march_coef_stuck1
   * - ctp_top 19
     - rtl/ctp_sram_coef.sv:73: u_tile_0.g_engine[2].u_engine.u_sram.read
       stuck at 1 in 'read & ~bist_block', in the logic of
       u_tile_0.g_engine[2].u_engine.u_sram.read_q
     - coef_capture_every_cycle.sed, wrapper case capture
   * - ctp_e2_top 108
     - rtl/ctp_sram_coef.sv:38: u_tile_0.g_engine[0].u_engine.u_sram.bist_block
       stuck at 0 in '~bist_block', in the logic of
       u_tile_0.g_engine[0].u_engine.u_sram.memory_enable
     - coef_block_ignored.sed, wrapper case block

The other survivors lie outside the BIST. Most are of the kinds that the
mutant files of ``make unit-tests-mutants`` already answer: ctp_top 25 (the
arrival bits of ring slot 2 at reset), ctp_top 30 and ctp_e2_top 29 (a cell
map clock gate inverted), ctp_tile 91, ctp_e2_tile 29 and 90 (an engine's
coefficient read enable), ctp_tile 110 (the decide pipeline's reset) and
ctp_e2_top 98 (the feeder window of tile 3). ctp_top 90 and ctp_e2_top 90
(sums_valid's reset in engine 0 of tile 2, ctp_dot_product.sv line 58) and
ctp_tile 90 (count[2] of engine 2's fit control inverted, ctp_fit_control.sv
line 80) are the survivors of release 2.0 with the same text. They are
answered by the proofs of ``make mutant-proofs`` on
tests/formal/mutants/sums_valid_reset.sed and fit_count_inverted.sed, which
fail on the RTL of release 5.0 (section Survivor tests).

Survivor tests
--------------

Each survivor of the BIST is written as a mutant file under
tests/unit/mutants, and ``make unit-tests-mutants`` applies it with
tests/unit/run_mutant.sh to a copy of the RTL and requires the named unit
testbench to fail on it. A mutant of the sign-off acts in one instance. Where
that instance lies in the top, the file adds a flag that is set only in the
instance whose hierarchical name in simulation ends with the instance's name,
so that only a check that reaches that instance can fail. The tile's
survivors act in the controllers of all four tiles, as a tile built with the
mutant would, and not in the top's controller of the sample SRAMs. The two
survivors of ctp_sram_coef act in the wrapper testbench's one coefficient
wrapper.

Two mutants act otherwise than their text reads, and the files follow the
mutated netlists of the sign-off. In ctp_top 110 and ctp_e2_top 102 the OR
under the NOR is set to 0, so the NOR gives 1 and every compare whose even
bits must be 0 passes. A NOR stuck at 0 would fail every such compare, which
the top-level testbench does catch. In ctp_top 94 the output of the
if-else-if is inverted. Tile 0's read register therefore loads the written
flag during the accesses, and it toggles in the other cycles of the test
clock, where the memory enable is low. Every compare then follows a write
that reads through, and only the faults that a write shows are seen.

The BIST unit testbench has four new cases in its march suite, which run at
both products. The SRAM models take a coupling fault for the last of them.
Element 4 is the only downward element that writes 0, so it clears word 0xB4
before it reads word 0x2D, while element 2 runs upward and reads 0x2D before
it clears 0xB4. No other fault kind of the models is seen first by element 4.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Case
     - Fault
     - First miscompare
   * - march_tile0_decoder
     - address 0x22 also writes word 0x62, engine 1 (tile 0)
     - background 0, element 1, 0x62
   * - march_even_bit
     - bit 30 of word 0x3C stuck at 1, engine 12 (engine 6 in the
       derivative), tile 3's engine 0
     - background 0, element 1, 0x3C
   * - march_tile1_rise
     - bit 9 of word 0xE7 cannot rise, engine 5 (engine 3), tile 1's
       engine 1
     - background 0, element 2, 0xE7
   * - march_element4_coupling
     - a write that clears bit 20 of word 0xB4 also clears it in word 0x2D,
       engine 7 (engine 3), tile 1's last engine
     - background 0, element 4, 0x2D

The wrapper testbench has two new cases. Case block makes a functional write
in the cycle in which the block is set and the select is not yet, and a
write and then a read in the two cycles after the select falls, with the
block still set. The macro takes its
functional pins in those cycles, so only the block keeps the accesses off the
array. The case then reads the word back. Case capture runs on the SRAM
models with planted faults, with A_REN stuck at 1 in both macros, so that a
write reads through at the macro. It checks the rule of *ulexite-ctp
specification*, section Functional pins, that the capture register loads
only after a read. At the ports of the block neither wrapper survivor shows.
The capture flop that loads in every cycle reloads a macro output that only
a read changes, and the engine and the answer path take each word in the
one cycle after the edge that captures it. Functional accesses during a test are rejected by
the top, and no fit starts in one. ``make unit-tests`` now runs the wrapper
testbench as well.

``make unit-tests-mutants`` passed on commit 45c3d97 in 16.4 minutes, with
the 11 new mutants in Verilator. The BIST mutants run the march suite only,
built without C++ optimisation (FAST_BUILD=1, 46 s against 231 s for the
full top). Each failed first in the case below:

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Mutant file
     - Product
     - First failure
   * - bist_read_inverted_tile0
     - both
     - march_tile0_decoder: BIST_COEF_1 at t+2600 reads 0x000004 (no fail),
       expected 0x00620e. No other case fails.
   * - bist_single_read
     - both
     - march_coef_stuck1: BIST_COEF_10 (BIST_COEF_6) reads element 0,
       expected element 1 at 0x5A, seen at the write of element 0 that
       reads through. march_two_srams, march_even_bit and march_tile1_rise
       fail too.
   * - bist_status3_element4
     - full
     - march_element4_coupling: BIST_COEF_7 reads 0x00d226 (address 0xD2),
       expected 0x002d26
   * - bist_status2_cleared
     - full
     - march_coef_stuck1: BIST_COEF_10 reads 0x000004, expected 0x005a0e
   * - coef_even_zeros_pass
     - both
     - march_even_bit: BIST_COEF_12 (BIST_COEF_6) reads 0x000004, expected
       0x003c0e
   * - coef_fail_never
     - e2
     - march_tile1_rise: BIST_COEF_3 reads 0x000004, expected 0x00e716.
       march_element4_coupling, on the same SRAM in the derivative, fails
       too.
   * - coef_capture_every_cycle
     - wrapper
     - capture: coefficient capture holds bbbb66669999 after a write
   * - coef_block_ignored
     - wrapper
     - block: the wrapper's assertion stops the run at the select's rise,
       one cycle after the blocked write reached A_MEN

``make unit-tests`` passed on the same commit in 12.9 minutes. The BIST unit
testbench passed 12 march cases and 21 pin cases at both products in
Verilator and in the simulator, and the wrapper testbench passed its three
good cases and stopped its four bad sequences in both. The model check of
the SRAM models now also checks the coupling fault and A_REN stuck at 1. Its
new checks failed on three broken copies of the models, one that couples on
a write without a change, one without the coupling and one that loses the
stuck read enable:

.. code-block:: text

   ERROR cycle 20654: coupling, aggressor bit already clear: word 0x2d reads 0xffffffefffff, expected 0xffffffffffff
   ERROR cycle 20646: coupling, aggressor bit cleared: word 0x2d reads 0xffffffffffff, expected 0xffffffefffff
   ERROR cycle 20702: A_REN stuck at 1: A_DOUT 0x00000000000b after a write of 0xC, which must read through

The proofs that answer ctp_top 90, ctp_e2_top 90 and ctp_tile 90 do not
hold on the RTL of release 5.0. ``make mutant-proofs`` fails in the base case
at step 0 on every job:

.. code-block:: text

   fit_address_idle: FAIL after 1 s, so the proof is FAILED
   failed assertion fit_engine_miter.macro_enable_same at fit_engine_miter.sv:212.5-212.61

The miter in tests/formal/fit_engine_miter.sv leaves the fit engine's new
BIST inputs unconnected, so each copy gets a free bist_block of its own and
the two macros' A_MEN differ. ``make mutant-proofs-broken`` then passes for
the wrong reason, since fit_address_burst ends in the same step 0
counterexample instead of the one at step 10. With the BIST inputs tied to 0
in both copies, in a copy of the miter under build/survivors, every job gave
the result of its record:

.. list-table::
   :header-rows: 1

   * - Job and mutant
     - Unchanged miter
     - BIST inputs tied to 0
   * - fit_engine, fit_address_idle
     - FAIL, step 0
     - PASS by k-induction at depth 12, 8 s
   * - fit_count, fit_count_inverted (ctp_tile 90)
     - FAIL, step 0
     - PASS, 18 s
   * - fit_reset, sums_valid_reset (ctp_top 90, ctp_e2_top 90)
     - FAIL, step 0
     - PASS, 13 s
   * - fit_engine, fit_address_burst
     - counterexample at step 0 (macro_enable_same)
     - counterexample at step 10
   * - fit_count, fit_count_start
     - not run
     - counterexample at step 9
   * - fit_reset_short, sums_valid_reset
     - not run
     - counterexample at step 2

The miter itself is not changed here, so these two answers stay open until it
connects the BIST inputs.

Not run
-------

The sign-off's gatesim check ran the testbench on the final netlists of all
four levels in the record runs signoff-r50-tile to signoff-r50-e2-top (24 of 24 items passed at each
level). ``make netlist-sim`` then ran all 13 runs in the simulator, in four
states from unknown, on the final netlists of both products at seeds 1 and
2 (the runs' default and ``--seed 2``), and all 52 passed. The rest of this
section was written before those runs.
The mutants were drawn once at each level with the sign-off's default seed.
The sign-off's mutants check runs the top-level testbench alone and was not
run again, so its report still lists every survivor above. The new mutants
ran in Verilator only, and the mutant runs use the BIST unit testbench's
march suite, not its pin suite.
