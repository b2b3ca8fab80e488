Function verification
=====================

This record gives the function side of the sign-off runs of both levels: the
testbench on the RTL, coverage, mutants, the testbench on the synthesized and
final netlists, and the two equivalence proofs. The figures come from the
whole sign-off runs signoff-5 (tile) and signoff-top-2 (top), which ran the
reset test as changed below, and from the separate runs named in the tables.

Sign-off groups
---------------

.. list-table::
   :header-rows: 1

   * - Group
     - ctp_tile
     - ctp_top
   * - bench
     - 11 of 11 runs pass, 250 fits per 1,000 cycles, summary latency 5
       cycles, 3.9 s of simulation
     - 11 of 11 runs pass, 250 fits per 1,000 cycles, summary latency 5
       cycles, 3.7 s of simulation
   * - coverage
     - lines 242 of 242, branches 80 of 80
     - lines 684 of 684, branches 220 of 220
   * - mutants, all modules
     - 30 of 30 caught (bar 26), 1 set aside
     - 29 of 30 caught, 1 proved equivalent, 2 set aside
   * - mutants, control logic
     - 18 of 20 caught (bar 14), 1 proved equivalent
     - 19 of 20 caught, 1 set aside
   * - gatesim
     - 22 of 22 (11 runs on the synthesized and the final netlist, each
       from three random starts and from all ones)
     - 22 of 22
   * - equiv (final netlist against synthesized)
     - 65 of 65 outputs, 4,781 of 4,781 registers
     - 130 of 130 outputs, 10,468 of 10,468 registers
   * - rtl (synthesized netlist against RTL)
     - 65 of 65 outputs, 4,341 of 4,781 registers proved, the other 440
       compare points without a difference in 64 random runs of 20,000
       cycles
     - 130 of 130 outputs, 10,461 of 10,476 registers proved, the other
       15 compare points (u_cluster_net.stage2_count among them) without a
       difference in the random runs

Both proofs hold scan_en at 0 and leave scan_out out. Both whole runs gave
SIGNOFF PASS.

Survivors
---------

The whole runs and the repeated mutants checks left the same four survivors.
Each was applied by hand to a copy of the RTL and run through all 11 tests,
and every test passed. At the tile the mutant was placed in the same engine
of all four tiles. No port of either level shows any of the four, so the
top-level testbench cannot catch them. Three break a rule of the
specification inside the block and now fail a unit testbench, and the fourth
is proved equivalent (see Survivor tests and proof).

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Survivor
     - Mutant
     - Answer
   * - top 23
     - Reset of the arrival bits of ring slot 2 lost (ctp_unpacker.sv line
       65)
     - Fails the input side unit testbench, which now checks every arrival
       bit after each cycle in reset
   * - top 96
     - The bank 1 entry of cell 19 is also written by records of bank 0
       (ctp_cell_map.sv line 186)
     - Fails the output side unit testbench, which now checks that a record
       changes only its own entry of its own bank
   * - tile 90
     - Read enable of engine 1's coefficient SRAM stuck at 1
       (ctp_fit_control.sv line 100)
     - Fails the tile unit testbench, whose check of every coefficient read
       at the macro pins was already in place
   * - tile 97
     - Bit 1 of engine 0's SRAM address cleared instead of held in a cycle
       with no access (ctp_fit_control.sv line 142)
     - Proved equivalent at the ports of the fit engine by
       ``make mutant-proofs``

Survivor tests and proof
------------------------

Reset clears the arrival bits (*ulexite-ctp specification*, section Reset),
and the mutant of top 23 keeps those of ring slot 2. The top cannot show it,
because period 2 clears the slot before any window or duplicate check reads
it. The input side unit testbench now reads the unpacker's arrival outputs in
every cycle that follows a cycle in reset and requires all 512 bits clear.
Before its reset in mid-traffic it also checks that every ring slot holds
arrival bits, so that the reset has something to clear. The mutant fails:

.. code-block:: text

   ERROR cycle 5509: reset left arrival bits of ring slot 2 set: 2db6d2db696db4b6db4b6da5b6da5b6d

The record of fit frame f is written into bank f mod 2 (section Cell map).
The mutant of top 96 also writes cell 19 of bank 1 with each record of cell 19
in bank 0. The top cannot show it, because the next record of bank 1 rewrites
that entry before bank 1 is read again. The output side unit testbench now
compares the entries of both banks in every cycle and allows a change only to
the entry of the record written in the cycle before. The mutant fails at the
first record of cell 19 in bank 0:

.. code-block:: text

   [55911000] %Error: ctp_back_tb.sv:529: Assertion failed in ctp_back_tb.check_banks.unnamedblk26.unnamedblk27.unnamedblk28:
     cycle 5591: bank 1 entry of cell 19 changed by a record of bank 0 cell 19

Coefficient reads happen only in the slot cycles that section Slot timing
lists, and a read-back makes one read. The tile unit testbench already checks
every read at the macro pins against that table. The mutant of tile 90, applied
to engine 1 alone, fails from the first cycle after reset:

.. code-block:: text

   ERROR cycle 6: engine 1 reads 00 out of its slot
   FAIL tile bench: 2257 errors

These three checks read signals inside the block (the unpacker's arrival bits,
the map's bank entries and the read pin of the coefficient SRAM), which the
sign-off bench may not reach. The sign-off's mutants check runs that bench
alone, so its report still lists the four survivors.

The specification fixes no SRAM address in a cycle without an access, so
tile 97 is proved equivalent instead. The change sits in ctp_fit_control,
whose own address port differs, and the address leads to the SRAM pins and to
the window buffer's sample select. The smallest unit whose ports cannot differ
is ctp_fit_engine, so the proof is a sequential miter of ctp_fit_engine
against a copy with the mutant, run in SymbiYosys on smtbmc with Yices by
k-induction. The widest sum in the engine has 38 bits (the bin decision's
compare), so Yices can be used. The miter rests on these assumptions and
models:

- Both copies start in one arbitrary state, with rst_n low in the first
  cycle. All inputs, rst_n included, are free after that. Windows, tags and
  coefficient accesses can come in any cycle, also while a slot runs.
- scan_en is held at 0, which is the functional mode (section Clocking, modes
  and test).
- Each clock gate is the kit's latch and AND gate, which Yosys turns into a
  load enable (formalff -declockgate).
- The coefficient SRAM macro is cut out, and both copies read one free value
  on A_DOUT. The miter asserts that both copies drive the same A_MEN in every
  cycle and the same A_WEN, A_REN, A_ADDR and A_DIN whenever A_MEN is high. A
  macro with A_MEN low neither reads nor writes, so both macros would give the
  same A_DOUT, and the free value covers every content of the SRAM.
- Each multiplier keeps its two stages, but its product is a free value, and
  both copies are assumed to give one product for one pair of operands. This
  holds for the RTL's multiplier, whose product depends only on the operands
  of two cycles before.

Besides the engine's ports the miter asserts an invariant, which makes the
induction close: every register of the two copies is equal, except bit 1 of
the SRAM address while sram_read, sram_write and read_valid are all low, and
the window buffer's selected and sample registers and the multiplier stages
while the dot product's valid pipeline marks no read in them. A run at depth 1
also passes, so the invariant is inductive on its own. Depth 12 is used so
that the broken case reaches its counterexample, at step 10.

The broken case runs the same job on a mutant that clears bit 1 of the
address in a burst step instead of an idle cycle, so a burst reads the wrong
words. It must end in a counterexample.

.. list-table::
   :header-rows: 1

   * - Run
     - Folder
     - Result
   * - ``make mutant-proofs`` (tile 97)
     - build/formal/fit_address_idle
     - PASS, successful proof by k-induction at depth 12, 79 s
   * - the same job at depth 1, by hand
     - build/formal/fit_address_idle_depth1
     - PASS, 4 s
   * - ``make mutant-proofs-broken``
     - build/formal/fit_address_burst
     - FAIL at step 10 on macro_address_same and pipeline_invariant, 45 s
   * - tests/unit/run_ingest.sh at 4 and 2 engines
     - build/unit_check
     - pass, arrival bits clear after 11 reset cycles
   * - tests/unit/run_ingest.sh with the simulator of tools/tools.mk
     - build/mutant_by_hand/clean_ingest
     - pass
   * - tests/unit/run_back.sh
     - build/unit_check/back
     - pass, 5,503 records, every bank entry checked after each
   * - tests/unit/run_engine.sh
     - build/mutant_by_hand/clean_engine
     - pass, 64 records, 10 answers, 1,808 coefficient reads
   * - the three unit testbenches on their mutants
     - build/mutant_by_hand
     - each fails as shown above

``make unit-tests`` runs the four unit testbenches, each in Verilator and in
the simulator, and ``make unit-tests-mutants`` applies the three mutants
above to copies of the RTL (``tests/unit/mutants``) and requires each of its
unit testbenches to fail; the tile's mutant there is stuck in every engine.
Both ran on commit 4a80322's RTL and benches (build/unit, 2.1 minutes each):

.. code-block:: text

   unpacker_slot2_reset: run_ingest.sh fails as it must: ERROR cycle 5509: reset left arrival bits of ring slot 2 set: ...
   cell_map_bank1_cell19: run_back.sh fails as it must: ... cycle 5591: bank 1 entry of cell 19 changed by a record of bank 0 cell 19
   fit_read_stuck: run_engine.sh fails as it must: ERROR cycle 6: engine 0 reads 00 out of its slot

The sign-off's mutants check ran again in signoff-6 and signoff-top-3 on the
unchanged RTL and top-level testbench, and still lists the same four
survivors, since it runs that testbench alone.

Reset test
----------

While survivor 23 was checked, the same mutant on ring slot 3 was found to
pass every test. Slot 3 is different. At 4 engines per tile, frame 0 after
alignment takes slot 3 as its older period, and only the reset clears the
slot before that frame is fitted (*ulexite-ctp specification*, section
Windows). The reset test made its first reset in frame 2, before the hub had
sent period 3, so slot 3 was still empty.

The reset test now runs to frame 4 before its first reset and checks that the
128 records of frame 0 after the reset were fitted. It takes 8,238 cycles
instead of 7,214, and its watchdog was raised from 9,000 to 11,000 cycles. The
slot 3 mutant now fails:

.. code-block:: text

   CHECK FAIL cycle 3537: fit stream cycle 3533: expected fit cell 0 parity 0 family 0
     flags 10 bin 3 iter 0 time 0 energy 0 ped 0, seen fit cell 0 parity 0 family 0
     flags 01 bin 3 iter 1 time 0 energy 0 ped 170

.. list-table::
   :header-rows: 1

   * - Run
     - Folder
     - Result
   * - tb/run.sh
     - build/tb
     - 15 of 15 pass, the 11 runs together 3.5 s
   * - lock, design and bench at the top
     - build/signoff/mut_bench
     - pass, 3.3 s of simulation
   * - mutants at the tile
     - build/signoff/mut_tile_1
     - 30 of 30 and 18 of 20, survivors 90 and 97
   * - mutants at the top
     - build/signoff/mut_top_1
     - 29 of 30 and 19 of 20, survivors 23 and 96
   * - gatesim at the top
     - build/signoff/mut_gatesim_top
     - 22 of 22, the new reset test included

The survivors after the change are the same four.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Target
     - Final line
   * - make tile-scan-sim
     - SCAN PASS: 4 chains (1,193 to 1,196 flops, 2,456 shift cycles at
       40 ns)
   * - make tile-scan-sim-broken
     - chain 0 FAILED, 638 of 1261 bits wrong, which the target expects
   * - make top-scan-sim
     - SCAN PASS: 16 chains (1,847 to 1,851 flops, each a tile chain and
       about 655 top flops, 3,766 shift cycles)
   * - make top-scan-sim-broken
     - chain 5 FAILED, 977 of 1917 bits wrong, which the target expects
   * - make four-state
     - four_state: PASS, no unknown control output after reset and one
       summary, from the fitted frame
   * - make summary-latency
     - FIGURE summary_latency_cycles 5, on the final netlists (limit 6)
   * - make equiv-tile
     - equivalent, no difference found, scan_en held at 0
   * - make equiv-top
     - equivalent, no difference found, scan_en held at 0, the tiles
       compared at their pins
   * - make mutant-proofs
     - fit_address_idle: PASS, proved equivalent by k-induction at depth 12
       in 79 s
   * - make mutant-proofs-broken
     - fit_address_burst: FAIL with a counterexample in 45 s, which this
       check expects
   * - make unit-tests
     - PASS for ctp_ingest_tb (4 engines), ctp_back_tb, the tile bench and
       the model self-test, in Verilator and in the simulator
   * - make unit-tests-mutants
     - each of the three unit testbenches fails on its mutant, as it must

The bench at 2 engines per tile runs only the workload. The mutants checks
draw from the RTL at 4 engines, and the sign-off's own proof decided none of
the four survivors.

Both netlist checks were also run on broken copies. ``make four-state-broken``
feeds the sum_valid register of the top's final netlist from its own output,
and the four-state run fails from cycle 7 on an unknown sum_valid.
``make equiv-tile-broken`` turns one NAND of the tile's final netlist into a
NOR, and the proof ends not equivalent and names that cell.

Release 2.0
-----------

The clock gates of release 2.0 changed the RTL of both levels, so the
sign-off's coverage and mutants checks ran again in the whole sign-off runs
signoff-r2-tile and signoff-r2-top. Both pass their bars.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all modules
     - Mutants, control logic
   * - ctp_tile (signoff-r2-tile)
     - 100%
     - 96.1%
     - 30 of 30
     - 17 of 20
   * - ctp_top (signoff-r2-top)
     - 100%
     - 98.6%
     - 28 of 30
     - 19 of 20

The tile's three uncovered branches are the implied hold arms of if-chains
in ctp_fit_control (lines 65 and 89) and ctp_fit_result (line 70), whose
registers now sit behind gates that open only for one of the chain's load
conditions, so the arm is never taken. They are left without an exclusion.

Each survivor is answered outside the sign-off's check, which runs the
top-level testbench alone:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Answered by
   * - tile 90
     - bit 2 of an engine's slot counter inverted
     - proof, ``make mutant-proofs`` (fit_count, k-induction at depth 12)
   * - tile 91
     - an engine's sram_read stuck at 1
     - ``make unit-tests-mutants`` (fit_read_stuck, a read out of the slot)
   * - tile 102
     - the dot product's decide pipeline not cleared by reset
     - ``make unit-tests-mutants`` (dot_decide_reset, a 4-cycle reset at the
       last read of an iteration whose bin moves)
   * - top 24
     - the unpacker's slot 2 arrival bits not cleared by reset
     - ``make unit-tests-mutants`` (unpacker_slot2_reset)
   * - top 29
     - the clock of one cell map entry gate inverted below its ring gate
     - ``make unit-tests-mutants`` (cell_map_entry_clock, noise on the record
       fields between records)
   * - top 90
     - a tile's sums_valid not cleared by reset
     - proof, ``make mutant-proofs`` (fit_reset, k-induction at depth 12 with
       every reset at least the specified 4 cycles), and its broken case with
       1-cycle resets ends in a counterexample

The existing proofs fit_engine and fit_count now run on z3 like the new one,
because their cones hold the 34-bit accumulators.

Release 3.0
-----------

Release 3.0 runs the same function at 6.000 ns (166.7 MHz). Its RTL differs
from release 2.1 (commit 6ba9391) only in ctp_cfg_regs, where run and
veto_quiet are now written in one always_ff block under the one CONTROL write
enable (commit ee80d17). The testbench and the reference model are release
2.1's, and tb/run.sh now gives the bench +period_ns=6.0. Every run below used
the RTL, testbench and model of commit ee80d17, and every bench log gives the
clock period as 6.000 ns.

``tb/run.sh`` ran at seeds 1 and 2 with JOBS=4 (build/verify_r30/tb_seed1 and
tb_seed2). The times are those that the script prints for each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulation
     - Seed 1
     - Seed 2
   * - workload
     - Verilator
     - pass, 0.2 s
     - pass, 0.2 s
   * - config
     - Verilator
     - pass, 0.3 s
     - pass, 0.4 s
   * - errors
     - Verilator
     - pass, 2.7 s
     - pass, 3.5 s
   * - backpressure
     - Verilator
     - pass, 0.1 s
     - pass, 0.2 s
   * - bins
     - Verilator
     - pass, 0.2 s
     - pass, 0.3 s
   * - cluster
     - Verilator
     - pass, 0.8 s
     - pass, 1.1 s
   * - reset
     - Verilator
     - pass, 0.3 s
     - pass, 0.5 s
   * - align
     - Verilator
     - pass, 0.2 s
     - pass, 0.3 s
   * - thresholds
     - Verilator
     - pass, 0.2 s
     - pass, 0.2 s
   * - runstop
     - Verilator
     - pass, 0.2 s
     - pass, 0.2 s
   * - midconfig
     - Verilator
     - pass, 0.1 s
     - pass, 0.2 s
   * - mask
     - Verilator
     - pass, 0.2 s
     - pass, 0.2 s
   * - veto
     - Verilator
     - pass, 0.5 s
     - pass, 0.7 s
   * - workload at 2 engines per tile
     - Verilator
     - pass, 0.3 s
     - pass, 0.3 s
   * - workload
     - simulator, four states
     - pass, 0.9 s
     - pass, 0.8 s
   * - runstop
     - simulator, four states
     - pass, 0.4 s
     - pass, 0.3 s
   * - reset from a random start state
     - simulator
     - pass, 3.9 s
     - pass, 3.2 s

The 13 Verilator runs took 6.1 s together at seed 1 and 8.1 s at seed 2, and
the two builds took 89 s and 56 s (seed 1) and 90 s and 58 s (seed 2). Every
workload run, in Verilator and in the simulator, gave the same figures:

.. code-block:: text

   FIGURE fits_per_kcycle 250.0
   FIGURE summary_latency_cycles 5

Every test in the simulator
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/run.sh`` takes only three tests to the simulator. ``make
bench-simulator`` now runs all 13 tests of its list there, at each seed of
SEEDS (1 and 2 unless you set it), with the period that tb/run.sh gives.
It runs scripts/sim_all_runs, which reads the simulator's command from the
make include as tb/run.sh does. Each run has its own folder, and the script
prints one PASS or FAIL line for each run as it ends and again in a summary.
A run passes only when its log holds the bench's BENCH PASS line, no BENCH
FAIL line and the simulator ends with status 0. A run without a verdict, such
as one that did not compile, fails, and so does the script. Two runs go at a
time (SIM_JOBS), because one run of the simulator keeps about two cores busy.

``make bench-simulator VERIFY_BUILD=build/verify_r30`` gave 26 of 26 runs
passing in 14 s (build/verify_r30/bench_simulator):

.. list-table::
   :header-rows: 1

   * - Run
     - Seed 1
     - Seed 2
   * - workload
     - pass, 0.8 s
     - pass, 0.6 s
   * - config
     - pass, 0.5 s
     - pass, 0.5 s
   * - errors
     - pass, 2.3 s
     - pass, 1.8 s
   * - backpressure
     - pass, 0.6 s
     - pass, 0.7 s
   * - bins
     - pass, 0.8 s
     - pass, 0.7 s
   * - cluster
     - pass, 2.5 s
     - pass, 3.1 s
   * - reset
     - pass, 1.0 s
     - pass, 0.7 s
   * - align
     - pass, 0.6 s
     - pass, 0.5 s
   * - thresholds
     - pass, 0.8 s
     - pass, 0.7 s
   * - runstop
     - pass, 0.3 s
     - pass, 0.4 s
   * - midconfig
     - pass, 0.6 s
     - pass, 0.6 s
   * - mask
     - pass, 0.9 s
     - pass, 0.8 s
   * - veto
     - pass, 2.6 s
     - pass, 1.8 s

The script was seen to fail on three bad inputs, each run at seed 1 alone.
Given the test name nosuchtest beside workload, it passed workload, failed the
other on the bench's verdict and exited with status 1:

.. code-block:: text

   test=nosuchtest,seed=1              0.1 s  FAIL
       BENCH ERROR cycle 0: unknown test nosuchtest
   sim_all_runs: 1 of 2 runs pass in 1 s
   sim_all_runs: FAIL

The other two ran the script from a copy of rtl/, model/, tb/ and the script
in build/verify_r30/broken_copy, with TOOLS_MK naming the checkout's make
include. In the first, the semicolon was taken off ``run <= word_data[0];``
in the copy's ctp_cfg_regs.sv. The simulator stopped at the syntax error, no
bench verdict was written, and both runs (workload and config) failed:

.. code-block:: text

   test=workload,seed=1                0.0 s  FAIL (no verdict, exit 1)
   test=config,seed=1                  0.1 s  FAIL (no verdict, exit 1)
   sim_all_runs: 0 of 2 runs pass in 0 s

In the second, that line read ``run <= word_data[1];``, so run followed
VETO_QUIET. Workload, config and runstop all failed on the bench's checks:

.. code-block:: text

   test=workload,seed=1                0.3 s  FAIL
       CHECK FAIL cycle 1490: sum_valid 0, expected 1 (frame 0 veto 0 pairs 0x0000 count 0 total 0)
   test=config,seed=1                  0.4 s  FAIL
       CHECK FAIL cycle 273: fit stream cycle 269: expected answer tag 0x78 value 0x000000000002, seen answer tag 0x78 value 0x000000000003
   test=runstop,seed=1                 0.3 s  FAIL
       CHECK FAIL cycle 3536: sum_valid 0, expected 1 (frame 4 veto 1 pairs 0xffff count 10 total 53095)
   sim_all_runs: 0 of 3 runs pass in 1 s

Each of the three ended with status 1.

Unit testbenches
~~~~~~~~~~~~~~~~

``make unit-tests UNIT_BUILD=build/verify_r30/unit`` passed in 169 s.
ctp_ingest_tb passed in Verilator and in the simulator (arrival bits clear
after 11 reset cycles), ctp_back_tb passed with 5,759 records and every bank
entry checked after each, the tile bench checked 65 records, 10 answers and
1,823 coefficient reads, and the model self-test passed 317 checks at 4
engines per tile and 244 at 2. Note that the target runs only ctp_ingest_tb
in the simulator. run_back.sh and run_engine.sh do not read SIM_RUN, and the
target does not give run_model_selftest.sh its --simulator option, so the
Project checks table above claims more than the target does. The model
self-test was then run by hand with --simulator and passed its 317 checks in
the simulator as well. ctp_back_tb and the tile bench were not run in the
simulator.

``make unit-tests-mutants UNIT_BUILD=build/verify_r30/unit`` passed in
181 s. Each unit testbench failed on its mutant:

.. code-block:: text

   unpacker_slot2_reset: run_ingest.sh fails as it must: ERROR cycle 5509: reset left arrival bits of ring slot 2 set: ...
   cell_map_bank1_cell19: run_back.sh fails as it must: ... cycle 3431: bank 1 entry of cell 25 changed by a record of bank 0 cell 25
   cell_map_entry_clock: run_back.sh fails as it must: ... frame 6: sum_data 0000020a30200003, expected 0000010a26a58003
   fit_read_stuck: run_engine.sh fails as it must: ERROR cycle 6: engine 0 reads 00 out of its slot
   dot_decide_reset: run_engine.sh fails as it must: ERROR cycle 3839: engine 3 reads 70 out of its slot

Not run here
~~~~~~~~~~~~

The sign-off's coverage and mutants checks, the testbench on the synthesized
and final netlists, the four-state run, the summary latency on the netlists,
the scan shift runs and both equivalence proofs were not run here. They come
from the sign-off runs of release 3.0. No seed other than 1 and 2 was run.
