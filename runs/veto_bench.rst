VETO_QUIET testbench
====================

Release 2.1 adds VETO_QUIET, bit 1 of CONTROL (*ulexite-ctp interface*,
sections Registers, Summary and Ordering). With it set, the summary's veto
also needs a cluster count of at most 2. The bit is copied into the bank's
veto condition beside the pair threshold at a frame's copy. The reference
model now holds the shadow bit, copies it with the pair threshold, applies the
quiet condition in the cluster network and reads CONTROL back with both bits.
The testbench has a new run, ``+test=veto``, and the config run now expects
CONTROL to keep bit 1. Every run checks every summary, record and answer
against the model, as before. The runs below are on the RTL of commit
8993c37, where the network reads the veto condition from its stage 1.

The veto run
------------

The run fits 22 frames. Each frame has a planned hit pattern, and the run
checks that the model's hits, count, pair flags, VETO_QUIET and veto came out
as planned.

.. list-table::
   :header-rows: 1

   * - Frames
     - VETO_QUIET
     - Case
   * - 1 to 6
     - clear
     - count 0 without a pair, 1 (one cluster from sector (0, 0) to sector
       (3, 4)), 2 and 3 with pair 0, 32 with every pair (every other column
       of rings 0, 2, 4 and 6, the largest count the network can give), 3
       from rings 0 and 7 full and one lone hit
   * - 7 to 12
     - set
     - the same six patterns, so the veto clears at counts 3 and 32
   * - 13 to 18
     - toggled
     - count 3 with pair 0. Writes far from a copy for frames 13 and 14, a
       write in the copy cycle of frame 15 (frame 15 keeps the old value and
       frame 16 takes the new one), a write 8 cycles before the copy of frame
       17 (taken), and a write 1 cycle before the copy of frame 18, where
       either outcome is allowed and both give their own veto
   * - 19 and 20
     - set
     - a run of three hits in ring 0 against sector (3, 4), count 2, then the
       middle cell masked, so the count rises to 3 and the veto clears
   * - 21 and 22
     - set
     - pair threshold 0, so empty sectors flag all 16 pairs: count 0 without
       hits (veto set), then count 32 (veto clear)

Before the frames, CONTROL is written with 0x2, 0x3, 0xFFFF_FFFF_FFFC,
0xAAAA_AAAA_AAAA, 0x5555_5555_5555, 0xFFFF_FFFF_FFFF and 0 and read back
with bits 0 and 1 together. During the frames each VETO_QUIET write is read
back while running. At the end rst_n is held low for 8 cycles, with a CONTROL
read in L+5, a write of 0x3 in L+7 and a write of 0x2 in R+1. The read is not
answered, and a read in R+2 returns 0. The run prints every summary as it
leaves, with the frame's VETO_QUIET.

Results
-------

.. list-table::
   :header-rows: 1

   * - Runs
     - Result
   * - tb/run.sh at seed 1 and seed 2 (13 tests in Verilator, the workload
       at 2 engines per tile, the workload, runstop and the reset from a
       random start in the simulator)
     - 17 of 17 pass at each seed, 250 fits per 1,000 cycles, summary latency
       5 cycles, Verilator runs together 5.2 s and 7.6 s
   * - the 13 tests in the simulator at seed 1 and seed 2
     - 26 of 26 pass
   * - veto run at 2 engines per tile (Verilator)
     - passes, 25,263 cycles
   * - tests/unit/run_back.sh
     - passes, 46 frames, 6 frames with pairs lose the veto to the quiet
       condition and 2 keep it
   * - model self-test at 4 and 2 engines, and in the simulator
     - 317 and 244 checks pass

In frame 18 the RTL did not take the write presented 1 cycle before the copy,
which the Ordering row allows. The run's log shows it::

   cycle 10811: summary of frame 18 takes another outcome that the interface allows
   cycle 10811: summary of frame 18: count 3 pairs 0x0001 veto 0, from the settings before a late write
   cycle 12867: frame 18 did not take the write next to its copy

The output side unit testbench connects the new ports of the map and the
network. It drives the bank's VETO_QUIET input in a fixed pattern over the
random frames, with a change in the first-record cycle of frame 24 (taken)
and one in the cycle after that of frame 29 (not taken), and adds frames 44
and 45 with pair 1 at counts 2 and 3. Frames 0 to 43 keep their stimulus, and
their counts, totals and pair flags are those of the run before the change.

Bad RTL
-------

Each change was made in a copy of rtl/ under build/veto_tb/bad and run on
every test. The veto run fails on all seven. Only three of them fail any of
the twelve runs of the sign-off list.

.. list-table::
   :header-rows: 1

   * - Change
     - First failure of the veto run
     - Other runs that fail
   * - quiet condition compares count <= 3
     - cycle 6715, frame 10 veto 1, expected 0 (count 3)
     - none
   * - CONTROL reads bit 0 only
     - cycle 31, answer 0x0, expected 0x2
     - config
   * - summary takes the live shadow, not the bank's copy
     - cycle 4667, frame 6 veto 0, expected 1
     - none
   * - the two banks' veto conditions swapped
     - cycle 8251, frame 13 veto 0, expected 1
     - none
   * - VETO_QUIET loads bit 0 of the data
     - cycle 31, answer 0x0, expected 0x2
     - 10 of 12
   * - VETO_QUIET loads on any register write
     - cycle 11835, frame 20 veto 1, expected 0
     - midconfig
   * - VETO_QUIET not cleared by reset
     - cycle 12888, answer in R+2 0x2, expected 0x0
     - none

The unit testbench fails on the first, third and fourth change (frames 45, 16
and 10).

Release 2.0's testbench
-----------------------

``scripts/frozen_bench b0f9f86 --build build/veto_tb/frozen`` runs the
testbench, run script and model of release 2.0 on the current RTL. With
VETO_QUIET never set while frames run, 15 of 16 runs pass. The config run
fails with 40 check failures from two reads of CONTROL, both outside any
frame, before the block is aligned.

.. list-table::
   :header-rows: 1

   * - Run
     - Fit stream cycle
     - Cause
   * - test=config,seed=1
     - 269
     - answer to the read after writing 0xAAAA_AAAA_AAAA is 0x2, the old
       bench expects 0x0
   * - test=config,seed=1
     - 270 to 288
     - fit_data holds that answer while idle (19 failures)
   * - test=config,seed=1
     - 509
     - answer to the read after writing 0xFFFF_FFFF_FFFF is 0x3, the old
       bench expects 0x1
   * - test=config,seed=1
     - 510 to 528
     - fit_data holds that answer while idle (19 failures)

The bench prints only its first 25 failures. The list above comes from a copy
of the old bench with the limit raised. The script's ``--known RUN=REGEX``
accepts a failing run only when each printed failure matches. With this
expression for the config run, which takes an answer or a held word whose
value differs from the old bench's only in bit 1, the script passes::

   value 0x0{11}0, seen answer tag 0x[0-9a-f]{2} value 0x0{11}2$|
   value 0x0{11}1, seen answer tag 0x[0-9a-f]{2} value 0x0{11}3$|
   fit_data 0x40[0-9a-f]{2}0{11}2 while idle, expected it held at 0x40[0-9a-f]{2}0{11}0$|
   fit_data 0x40[0-9a-f]{2}0{11}3 while idle, expected it held at 0x40[0-9a-f]{2}0{11}1$

(one line, without the breaks). Without it the script fails on the config
run and exits 1.

Coverage and mutants
--------------------

``signoff run --only bench,coverage,mutants`` was run on a copy of the top's
configuration whose design file lists the veto run as a thirteenth run
(build/veto_tb/signoff_fn), and on the twelve committed runs
(build/veto_tb/signoff_fn12).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_fn (13 runs)
     - signoff_fn12 (12 runs)
   * - bench
     - 13 of 13 runs pass, 5.3 s of simulation
     - 12 of 12 runs pass, 5.0 s of simulation
   * - lines
     - 716 of 716
     - 716 of 716
   * - branches
     - 222 of 225
     - 222 of 225
   * - mutants, all modules
     - 28 of 30 caught (bar 26), 2 proved equivalent, 1 set aside, survivors 24 and 29
     - the same
   * - mutants, control logic
     - 19 of 20 caught (bar 14), 1 proved equivalent, 2 set aside, survivor 90
     - the same

The three uncovered branches are the hold arms in ctp_fit_control and
ctp_fit_result that release 2.0 already left, and the three survivors are
release 2.0's top 24, 29 and 90, each answered as the record *Function
verification* gives. No mutant of this draw lies on the lines of VETO_QUIET.
Neither does any of the draws with --seed 2 (build/veto_tb/signoff_fn_seed2,
29 of 30 and 18 of 20 caught) and --seed 3 (signoff_fn_seed3, 29 of 30 and
20 of 20), whose survivors lie in a clock gate, a feeder's reset, bit 8 of the
ERR_DUPLICATE counter and a coefficient SRAM's read. So no survivor on the
new lines needed a test. Line coverage does not tell the two
lists apart, because the new lines also run while VETO_QUIET stays clear. The
bad RTL above shows what the veto run adds.

Not done
--------

The veto run is not in the bench list of designs/ctp_top.json and
designs/ctp_tile.json. The sign-off's design check allows at most 12 runs,
and a thirteenth fails it (``fail bench/runs: 13 runs (at most 12)``), which
CI runs at both levels. On a copy of the configuration, an ``[[extra_bench]]``
with ``+test=veto`` passes the design check, but the bench check then runs
only the twelve listed runs. Until the list has room, the sign-off's bench,
netlist simulation, coverage and mutants do not run the veto run, and the
quiet condition, the bank's copy and the reset of VETO_QUIET are checked only
by tb/run.sh and, for the first two, by the unit testbench. Row V1 of the
design review names +test=veto on the final netlist in the sign-off as its
test, which therefore does not run yet.
