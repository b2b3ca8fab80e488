Function verification of the two-engine derivative
===================================================

The derivative ctp_e2 (ctp_e2_tile and ctp_e2_top) runs the full block's
testbench, reference model and unit testbenches, built with the defines
CTP_E2 and CTP_ENGINES_PER_TILE=2. Its frame is 1,024 cycles long, twice the
full block's (*ulexite-ctp interface*, section Two-engine derivative
(ctp_e2)). Every run below used the RTL of commit 043bbbc, which the work
here left unchanged, and the testbench and model of commit 9bcde7b. The
build folders lie under build/bench.

First bench run
---------------

The first ``signoff run signoff/ctp_e2_top.toml --only design,bench`` failed
4 of its 15 bench items:

.. code-block:: text

   fail run/test=backpressure: BENCH FAIL, after: BENCH ERROR cycle 5637: stimulus misses its case: FIFO full before the read
   fail run/test=bins: BENCH FAIL, after: CHECK FAIL cycle 9001: watchdog: test bins still running after 9001 cycles
   fail run/test=cluster: BENCH FAIL, after: CHECK FAIL cycle 20001: watchdog: test cluster still running after 20001 cycles
   fail run/test=reset: BENCH FAIL, after: CHECK FAIL cycle 11001: watchdog: test reset still running after 11001 cycles

The watchdogs were cycle counts chosen for 512-cycle frames, and the tests
wait for frames. At two engines bins takes 11,794 cycles, cluster 31,250 and
reset 13,838. Each watchdog is now its old count times PERIODS_PER_FRAME,
except that of the errors test, 66,000 + 9,000 * PERIODS_PER_FRAME, because
its flood of 65,540 type 3 words does not grow with the frame. The full
block's counts are unchanged.

The back-pressure test held fit_ready low for 100 cycles to fill the FIFO.
Records reach the FIFO once every FRAME_CYCLES / CELLS cycles, 4 at four
engines and 8 at two, so 100 cycles were too few. The low time and its start
now grow with PERIODS_PER_FRAME, and the FIFO fills (34 records dropped at
seed 1, 17 at seed 2).

With its watchdog raised, the bins test missed its incomplete-window case.
It dropped cell 77's word of word period 3, which is the newer period of
frame 3 only at four engines. It now drops the word of the newer period of
frame 3 at either frame length (period 7 at two engines). At two engines the
test also gave the frame's last slot (cell 127, slot start 1036) no fit with
two bin moves (*ulexite-ctp design review*, row E6). Each frame now holds every directed
case, so frames 1 and 3 shift the cases to give that slot three iterations
in family 0 and then family 1, and the test requires them. The full block
keeps its shifts of 0 and 8, and its frame 1 meets the new check.

The workload run printed its figures only at four engines. It now prints
them at every engine count, which the derivative's goals read:

.. code-block:: text

   FIGURE fits_per_kcycle 125.0
   FIGURE summary_latency_cycles 5

Missing engines
---------------

The workload run read and wrote only engines 8 and 9 of the missing ones.
It now reads each of engines 8 to 15 and writes each with its own value
while frame 0 keeps the engines idle, then requires ERR_READ at 8,
ERR_COEF_BUSY at 0 and address 0x10 of engines 0 to 7 unchanged. The errors
run adds a write of engine 8 and a read of engine 15 while the engines run,
which both count ERR_COEF_BUSY. The RTL does what *ulexite-ctp interface*,
section Request outcomes, states. Each new check was seen to fail on a copy
of ctp_cfg_regs.sv with one change, built at two engines:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - First failure
   * - writes need no existing engine (``word_broadcast | 1'b1``)
     - workload: engine 0's coefficient 0x10 reads 0x012345678908, the value
       written to engine 8
   * - reads of a missing engine accepted
     - workload: an answer with no read to give it
   * - a missing engine never busy
     - errors: ERR_COEF_BUSY reads 4, expected 6
   * - the bins test with its old shifts of 0 and 8
     - bins: stimulus misses its case, three iterations in the last slot of
       frames 1 and 3

Sign-off bench
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - ctp_e2_top
     - 11 of 15 items, 125.0 fits per 1,000 cycles and latency 5 printed
       without FIGURE
     - 15 of 15, bench_fits_per_kcycle 125, bench_summary_latency_cycles 5,
       5.1 s of simulation
   * - ctp_e2_tile
     - not run
     - 15 of 15, 125 and 5, 5.0 s
   * - ctp_top
     - 15 of 15, 250 and 5, 5.2 s
     - 15 of 15, 250 and 5, 4.9 s, the 12 run logs identical line for line
       but for the simulator's time report
   * - ctp_tile
     - not run
     - 15 of 15, 250 and 5, 4.7 s

The sign-off runs each test at the bench's default seed 1 and leaves the
veto run out, so the seeds and the veto run come from the scripts below.

Runs by test and seed
---------------------

``PRODUCT=e2 tb/run.sh`` ran at seeds 1 and 2 with JOBS=4 (Verilator), and
``PRODUCT=e2 scripts/sim_all_runs`` at both seeds (the simulator, two runs at
a time). The times are those that the scripts print.

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator, seed 1
     - Verilator, seed 2
     - Simulator, seed 1
     - Simulator, seed 2
   * - workload
     - pass, 0.3 s
     - pass, 0.3 s
     - pass, 0.8 s
     - pass, 0.7 s
   * - config
     - pass, 0.3 s
     - pass, 0.3 s
     - pass, 0.6 s
     - pass, 0.5 s
   * - errors
     - pass, 2.4 s
     - pass, 2.3 s
     - pass, 1.9 s
     - pass, 1.7 s
   * - backpressure
     - pass, 0.3 s
     - pass, 0.2 s
     - pass, 0.7 s
     - pass, 0.6 s
   * - bins
     - pass, 0.4 s
     - pass, 0.3 s
     - pass, 1.0 s
     - pass, 0.9 s
   * - cluster
     - pass, 1.3 s
     - pass, 0.9 s
     - pass, 2.7 s
     - pass, 3.0 s
   * - reset
     - pass, 0.5 s
     - pass, 0.5 s
     - pass, 1.0 s
     - pass, 1.0 s
   * - align
     - pass, 0.3 s
     - pass, 0.3 s
     - pass, 0.5 s
     - pass, 0.5 s
   * - thresholds
     - pass, 0.3 s
     - pass, 0.3 s
     - pass, 0.8 s
     - pass, 0.8 s
   * - runstop
     - pass, 0.3 s
     - pass, 0.3 s
     - pass, 0.3 s
     - pass, 0.4 s
   * - midconfig
     - pass, 0.2 s
     - pass, 0.2 s
     - pass, 0.5 s
     - pass, 0.6 s
   * - mask
     - pass, 0.3 s
     - pass, 0.3 s
     - pass, 0.8 s
     - pass, 0.9 s
   * - veto
     - pass, 1.0 s
     - pass, 0.9 s
     - pass, 2.3 s
     - pass, 1.9 s
   * - workload, four states (tb/run.sh)
     -
     -
     - pass, 1.0 s
     - pass, 0.9 s
   * - runstop, four states (tb/run.sh)
     -
     -
     - pass, 0.4 s
     - pass, 0.4 s
   * - reset from a random start state (tb/run.sh)
     -
     -
     - pass, 3.4 s
     - pass, 3.0 s

The 13 Verilator runs took 8.1 s together at seed 1 and 7.4 s at seed 2, and
each build 63 s. The random start names the product's top, ctp_e2_top, in
place of the make include's ctp_top. Every workload run gave 125.0 fits per 1,000
cycles and a summary latency of 5 cycles.

The full block ran the same way as a regression. ``tb/run.sh`` passed all 17
runs at seeds 1 and 2, among them the derivative's workload that its second
build now gives, and ``scripts/sim_all_runs`` passed 26 of 26. Its sources
list is the same byte for byte as before. Both scripts failed on bad inputs:
PRODUCT=e3 (the make include of the products stops on it), a copy with no
product include, and a copy of the sources with the first change of the
table above, whose workload fails at PRODUCT=e2 and passes at PRODUCT=full.

Unit testbenches
----------------

``make unit-tests`` (build/bench/unit_make, 5.3 minutes) passed. It now runs
the input side, output side and tile benches at 4 and 2 engines per tile,
each in Verilator and in the simulator, and the model self-test with its
simulator run. At two engines the tile bench builds ctp_e2_tile and checked
33 records, 6 answers and 783 coefficient reads in Verilator (751 in the
simulator, whose random stimulus differs), and the output side bench wrote
5,759 records with every bank entry checked after each.

The output side and tile benches did not run in the simulator before.
With ONLY_SIMULATOR=1, which leaves the Verilator run out, each failed there
on a mutant through tests/unit/run_mutant.sh:

.. code-block:: text

   cell_map_bank1_cell19 (4 engines): ERROR: ctp_back_tb.sv:646: cycle 3431: bank 1 entry of cell 25 changed by a record of bank 0 cell 25
   cell_map_bank1_cell19 (2 engines): ERROR: ctp_back_tb.sv:646: cycle 6983: bank 1 entry of cell 25 changed by a record of bank 0 cell 25
   fit_read_stuck (4 engines): ERROR cycle 6: engine 0 reads 00 out of its slot
   fit_read_stuck (2 engines): ERROR cycle 6: engine 0 reads 00 out of its slot

Coverage and mutants
--------------------

``signoff run signoff/ctp_e2_top.toml --only coverage,mutants`` (4.8 minutes)
and the same for ctp_e2_tile (1.5 minutes) both passed:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all modules
     - Mutants, control logic
   * - ctp_e2_top
     - 713 of 713
     - 219 of 222 (98.6%)
     - 28 of 30 (bar 26), 4 proved equivalent, 1 set aside
     - 18 of 20 (bar 14), 1 proved equivalent, 3 set aside
   * - ctp_e2_tile
     - 247 of 247
     - 74 of 77 (96.1%)
     - 29 of 30
     - 18 of 20, 1 set aside

The three uncovered branches are at both levels the implied hold arms in
ctp_fit_control (lines 65 and 89) and ctp_fit_result (line 70), which the full
block leaves uncovered too (*Function verification*, section Release 2.0).
No line or branch is left unreached by the derivative alone. The derivative's
own branches, the missing-engine decode and the feeders' unused window
positions among them, are covered.

No port shows any survivor. Each was applied by hand to a copy of the RTL and
all 13 runs of the testbench at two engines passed. Each is answered as the
full block's were, by a unit testbench that checks inside the block or by a
proof. Four mutant files are new in tests/unit/mutants.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Survivor
     - Mutant
     - Answer
   * - top 26
     - the entry gate of bank 1, cell 18 of the cell map on its ring gate's
       clock inverted
     - cell_map_entry_clock.sed fails run_back.sh at two engines, in
       Verilator (frame 0: sum_data 00000100a6ab7ffd, expected
       0000000000007ffd) and in the simulator (frame 8)
   * - top 34
     - the ring gate of bank 1, ring 2 on the clock inverted
     - cell_map_ring_clock.sed (new) fails run_back.sh at 4 and 2 engines
       (at two engines, frame 0: sum_data 0000020270a27ffd, expected
       0000000000007ffd)
   * - top 90
     - tile 2, engine 0: sums_valid not cleared by reset
     - the proof fit_reset with sums_valid_reset.sed, whose fit engine does
       not depend on the engine count: proved by k-induction at depth 12 in
       17 s
   * - top 98
     - tile 3's feeder opens the windows of engines 2 and 3 (window_used
       stuck at 1), which only two engines per tile can show
     - feeder_window_used.sed (new) fails run_ingest.sh at two engines: tile
       3 word index 0 engine 2, expected 0 0
   * - tile 21
     - engine 0 reads its coefficient SRAM in every cycle between slot
       starts
     - fit_read_idle.sed (new) fails run_engine.sh at two engines in both
       simulators: engine 0 reads 00 out of its slot
   * - tile 90
     - engine 1's sram_read stuck at 1
     - fit_read_stuck.sed fails run_engine.sh at two engines in both
       simulators
   * - tile 104
     - engine 0 reads at every slot start, also for an incomplete window
     - fit_read_start.sed (new) fails run_engine.sh at two engines in both
       simulators: cycle 1116, engine 0 reads 30 out of its slot

Not run
-------

``make unit-tests-mutants`` does not yet apply the four new mutant files, so
their runs above were made by hand with tests/unit/run_mutant.sh. The
sign-off's coverage and mutants of the full block were not run again,
because its testbench logs are unchanged. The testbench on the derivative's
netlists (gatesim and the netlist runs), the four-state check, the summary
latency on the netlists, the scan shift and equivalence were not run here.
No seed other than 1 and 2 was run.
