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
of all four tiles. None of the four can change a port, so no test was added
for them.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Survivor
     - Mutant
     - Why no port can see it
   * - top 23
     - Reset of the arrival bits of ring slot 2 lost (ctp_unpacker.sv line
       65)
     - The slot keeps its bits from before the reset. The duplicate check
       reads only the slot of the current period and masks period cycle 0,
       and the first window that reads slot 2 is that of frame 2. Both come
       after cycle 0 of period 2, where the unpacker clears the slot. No
       window is read in frame 0, because no frame before frame 0 is
       fitted. The same holds at 2 engines per tile.
   * - top 96
     - The bank 1 entry of cell 19 is also written by records of bank 0
       (ctp_cell_map.sv line 186)
     - Bank 1 is read only at the snapshot of an odd frame f, cycle 656
       from the start of frame f+1, and only when all 128 records of frame
       f have been written since cycle 0 of frame f+1. Cell 19's record of
       frame f is written at cycle 370 (S = 272), and the records of frame
       f+1 are written from cycle 658 on, after the snapshot.
   * - tile 90
     - Read enable of engine 1's coefficient SRAM stuck at 1
       (ctp_fit_control.sv line 100)
     - The SRAM is read in every cycle and its capture flop loads in every
       cycle. The accumulators add only at the valid stage of a real read,
       and a read-back answer takes the capture flop two cycles after its
       own read, with the same address and data in both designs. A write
       still writes, so the stored words are unchanged.
   * - tile 97
     - Bit 1 of engine 0's SRAM address cleared instead of held in a cycle
       with no access (ctp_fit_control.sv line 142)
     - The macro is enabled only in the cycle after a start, a burst step, a
       bin move or a coefficient access has loaded the address. The window
       buffer's sample select (address bits 3:0) is used only in those read
       cycles, so the changed bit is never read.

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

The bench at 2 engines per tile runs only the workload. The mutants checks
draw from the RTL at 4 engines, and the sign-off's own proof decided none of
the four survivors.

Both netlist checks were also run on broken copies. ``make four-state-broken``
feeds the sum_valid register of the top's final netlist from its own output,
and the four-state run fails from cycle 7 on an unknown sum_valid.
``make equiv-tile-broken`` turns one NAND of the tile's final netlist into a
NOR, and the proof ends not equivalent and names that cell.
