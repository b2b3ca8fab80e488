Memory BIST against planted SRAM faults (release 5.0)
=====================================================

The sign-off testbench may not reach inside the design, so it can only see
the BIST pass. The faults are therefore planted in the SRAMs' simulation
models by a unit testbench. ``tests/unit/sram_fault_model.sv`` holds models
of RM_IHPSG13_1P_256x48_c2_bm_bist and RM_IHPSG13_1P_256x64_c2_bm_bist under
the kit's module names and ports, so that they replace the kit's models in a
unit build. At the pins they behave as the kit's model does. The BIST
multiplexer, with its clock select, lies in front of the array, and the bit
mask, the enables and the write-through are kept. A fault is planted from the
testbench in every macro whose instance path contains a given part, such as
``u_tile_0.g_engine[2].``. These faults are modelled:

.. list-table::
   :header-rows: 1

   * - Fault
     - Behaviour
   * - stuck cell
     - one bit of one word always holds 0 or 1
   * - transition
     - one bit of one word cannot change to 0 (or to 1) once it holds the
       other value
   * - decoder
     - an address also reaches a second word (a read returns both words
       ANDed), or reaches that word in place of its own
   * - retention
     - one bit of one word falls to 0 (or 1) once the word has gone more
       than N clock edges without a write
   * - stuck functional pin
     - A_ADDR[k], A_DIN[k], A_MEN, A_WEN or A_REN stuck at 0 or 1 in front
       of the BIST multiplexer, so that the BIST port does not see it

``make bist-faults`` runs three scripts, each in Verilator and in the
simulator. ``run_bist_model.sh`` compares the fault model without faults
with the kit's model over 20,000 random cycles of both ports (random masks,
write-through, BIST select changes with both enables low), then checks each
fault kind at the port that it must reach. ``run_bist_top.sh`` runs the top
of the full block and of the derivative with the fault models, in two suites
(march and pins). The top is driven only through the sample port, with
configuration words as *ulexite-ctp interface*, section Configuration gives
them. The target is part of ``make unit-tests``.

The runs below are on the RTL and model of commit 17d3576, where a refused
start counts ERR_COEF_BUSY. Commit af25a43 gave the same case results.

Test cases
----------

Each march case resets the block, plants its faults and writes BIST_CONTROL
with bit 0 set in cycle t. It then reads, one read at a time:

- the watched SRAM's status after reset, which must be 0
- the watched SRAM at t+2,600, which must show running and exactly what the
  solid background has found
- BIST_CONTROL at t+3,000, with running and the sample SRAMs failed by then
- the watched SRAM at t+5,100 and a sample SRAM at t+5,118, both running
- the watched SRAM at t+5,130, done and with its final word
- every status word, BIST_CONTROL, ERR_COEF_BUSY and ERR_READ

A status answer from a tile reaches the port 12 cycles after its read, and the
bench sends the next read only after it has seen the answer. The reads at
t+5,118 and t+5,130 therefore cannot both go to a coefficient SRAM, and the
read at t+5,118 goes to a sample SRAM, whose done comes two cycles before the
tiles'.

The expected first miscompare follows from the algorithm in *ulexite-ctp
interface*, section Memory BIST. A stuck-at 1 is first seen by element 1 (the
first read of 0), a stuck-at 0 by element 2, and a bit that cannot fall by
element 3. An address that also writes a higher word is first seen at that
word in element 1, which reads there the 1 written at the lower address, and
an address that reaches a lower word in place of its own is seen at itself in
element 1. For the last element, word 255 is written first by the downward
element 4 and read last by element 5, 766 cycles later, while every other
gap between a write and a read of that word is 511 cycles or less. A
retention limit of 640 cycles on bit 0 therefore fails only in element 5, and
only under the checkerboard, where bit 0 of word 255 is 1.

.. list-table::
   :header-rows: 1
   :widths: 20 34 23 23

   * - Case
     - Planted fault
     - Expected status
     - Seen (both products, both simulators)
   * - march_good
     - none
     - 0x000001 in every SRAM, BIST_CONTROL 0x2
     - as expected
   * - march_good_contents
     - none, coefficient words 0, 1, 2, 254 and 255 of the first and last
       engine read after the test
     - checkerboard (0xAAAAAAAAAAAA at even, 0x555555555555 at odd
       addresses)
     - as expected
   * - march_coef_stuck1
     - engine 10 (derivative 6), word 0x5A bit 17 stuck at 1
     - 0x005A0B, background 0, element 1
     - as expected
   * - march_sample_stuck0
     - sample SRAM 3, word 0xC3 bit 50 stuck at 0
     - 0x00C313, background 0, element 2
     - as expected
   * - march_coef_decoder
     - engine 9 (derivative 5), address 0x30 also writes word 0x70
     - 0x00700B, element 1 at 0x70
     - as expected
   * - march_sample_decoder
     - sample SRAM 1, address 0x91 reaches word 0x11 only
     - 0x00910B, element 1 at 0x91
     - as expected
   * - march_last_element
     - engine 15 (derivative 7) and sample SRAM 0, word 0xFF bit 0 falls to
       0 after 640 cycles
     - 0x00FF6B in both, background 1, element 5, address 0xFF
     - as expected
   * - march_two_srams
     - engine 13 (derivative 5), word 0x9C bit 40 stuck at 0, and sample
       SRAM 2, word 0x41 bit 7 cannot fall
     - 0x009C13 (element 2) and 0x00411B (element 3), all others 0x000001
     - as expected

All eight cases pass at both products, in Verilator and in the simulator,
with the same status words in both. The derivative runs every case, with its
12 SRAMs and engines 0 to 7.

Functional pin checks
---------------------

The pins suite plants one stuck functional pin per case, runs the test, which
must pass every SRAM because the pin lies in front of the BIST multiplexer,
and then runs the functional check of *ulexite-ctp integration notes*,
section Production test of the SRAMs.

The coefficient check is the bench task ``check_coefficient_pins``. It writes
W = 0x5A5A5A5A5A5A at address 0 and its complement at addresses 1, 2, 4 to
128 of one engine, reads the nine words back, and repeats with the words
swapped. It runs on the engine with the stuck pin (engine 2 of tile 0 in the
full block, engine 1 of tile 0 in the derivative) and on its neighbour, which
must pass. The sample check loads the pulse templates, sets thresholds and
run, and sends known-answer samples in which every cell, ring slot and
half-word has its own values. Every fit record and summary of five fit frames
is compared with the model's (644 records and 5 summaries in the full block,
640 and 5 in the derivative).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Case
     - Expected
     - Seen (full block, both simulators)
   * - pins_coef_good
     - pass
     - all 16 engines pass (derivative 8)
   * - pins_coef_addr3_0, pins_coef_addr3_1
     - fail
     - fails, 2 reads differ, neighbour passes
   * - pins_coef_addr7_1
     - fail
     - fails, 2 reads differ
   * - pins_coef_din0_1, pins_coef_din47_0
     - fail
     - fails, 9 reads differ
   * - pins_coef_wen_0
     - fail
     - fails, 18 reads differ
   * - pins_coef_wen_1
     - fail
     - fails, 2 reads differ
   * - pins_coef_ren_0, pins_coef_men_0
     - fail
     - fails, 18 reads differ
   * - pins_coef_ren_1_unseen, pins_coef_men_1_unseen
     - pass
     - passes, 0 reads differ
   * - pins_sample_good
     - pass
     - 0 of 649 outputs differ
   * - pins_sample_addr3_0 (SRAM 1)
     - fail
     - 68 of 649 differ
   * - pins_sample_addr0_1 (SRAM 3)
     - fail
     - 129 of 649 differ
   * - pins_sample_din5_1 (SRAM 2)
     - fail
     - 117 of 649 differ
   * - pins_sample_wen_0, pins_sample_wen_1, pins_sample_ren_0
     - fail
     - 133, 131 and 129 of 649 differ
   * - pins_sample_men_1_unseen (SRAM 3)
     - pass
     - 0 of 649 differ
   * - pins_sample_din13_0_unseen (SRAM 2)
     - pass
     - 0 of 649 differ

In every case the test passes all SRAMs, which is the hazard that the checks
answer. The derivative gives the same verdicts, with 83, 160, 140, 165, 162
and 160 of 645 outputs differing in the six failing sample cases.

Coverage of the functional pins
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - SRAMs
     - Pin
     - Seen by
   * - coefficient
     - A_ADDR[7:0] stuck at 0 or 1
     - the pin check, since a stuck bit makes address 0 and 2^k one word
   * - coefficient
     - A_DIN[47:0] stuck at 0 or 1
     - the pin check, since W and its complement set each bit both ways
   * - coefficient
     - A_WEN stuck at 0 or 1, A_REN and A_MEN stuck at 0
     - the pin check (a write or a read is lost, or a read writes the held
       data)
   * - sample
     - A_ADDR[7:0], A_DIN bits 11:0 of each lane, A_WEN stuck at 0 or 1,
       A_REN and A_MEN stuck at 0
     - the known-answer fits, since each cell, ring slot and half-word has
       its own samples
   * - both
     - A_REN or A_MEN stuck at 1
     - nothing
   * - sample
     - A_DIN bits 15:12 of each lane (16 of 64)
     - nothing

A_MEN stuck at 1 makes no access while A_WEN and A_REN are low, and A_REN
stuck at 1 only adds a write-through to a write, whose read data the capture
flop never loads. Neither changes what the block does, so no functional check
can see them, and the BIST cannot either. The specification's table of
functional pins (*ulexite-ctp specification*, section Release 5.0: memory
BIST) says that a stuck enable loses a write or a read, which holds for a
stuck-at 0 only. The feeders never read data bits 15:12 of a lane, as that
section says, so a stuck A_DIN bit there has no effect. A_BM and A_DLY are
tied in the wrappers and were not faulted. Of the pins above, A_REN stuck at
1 and A_MEN stuck at 0 of a sample SRAM were not run, and only A_ADDR[3],
A_ADDR[7], A_DIN[0] and A_DIN[47] of the coefficient pins and A_ADDR[3],
A_ADDR[0] and A_DIN[5] of the sample pins were run.

Checks seen to fail
-------------------

The cases that expect a failure show the pin checks failing. The march suite
was also run in Verilator on two copies of the controller of commit af25a43
with one change each, and the model check on a fault model with one change.
Each run failed, as it must.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Result
   * - the first-miscompare record of ctp_sram_bist.sv also loads on later
       fails (its clock gate enable without ``~fail_seen``)
     - 5 of 8 cases fail. BIST_COEF_10 reads 0x005A2E at t+2,600 (element
       5) and 0x005A63 at the end (background 1, element 4), against
       0x005A0E and 0x005A0B
   * - the first miscompare taken from the step two counts back in place of
       three
     - march_last_element fails. BIST_COEF_15 and BIST_SAMPLE_0 read
       0x00806B, address 0x80 in place of 0xFF. The other cases pass,
       because in elements 1 to 4 the next step is the write of the same
       word in the same element
   * - the fault model writes the data without its bit mask
     - the comparison with the kit's model fails from cycle 542, in
       Verilator and in the simulator

The second change is seen only by the case whose fault lies in element 5, so
the last-element case is needed beside the stuck-at cases.

Run times
---------

``make bist-faults`` took 8.4 minutes on a machine shared with other runs
(load about 10 on 15 cores), most of it the two Verilator builds of the top
(173 s and 273 s with 4 jobs). In Verilator the march suite simulates 38,000
cycles of the full block in 1.6 s and the pins suite 156,000 cycles in 8.8 s.

Not run
-------

- A testbench of the tile alone. The top reaches every SRAM and every case.
- Faults in the BIST port's own pins, coupling faults between words other
  than the decoder faults, and a fault with a reset or scan_en in mid-test
  (the top-level bench's reset run covers those without faults).
- Netlists with the fault models.
- Other seeds. The bench draws its ignored fields from a fixed seed.
