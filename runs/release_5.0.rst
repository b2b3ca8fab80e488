Release 5.0
===========

Release 5.0 is commit 893b20e. It adds the memory BIST of every SRAM to
both products and spins all four levels again at 6.000 ns (`Memory BIST:
synthesis and floorplan <bist_5.0.rst>`__, `Memory BIST against planted SRAM
faults <bist_faults_5.0.rst>`__, `Function verification of the memory BIST
<verification_5.0.rst>`__). The figures come from the sign-off runs
signoff-r50-tile, signoff-r50-top, signoff-r50-e2-tile and signoff-r50-e2-top,
made with ``--record`` in the working checkout at commit 893b20e, and from
the project's scripts on the same layouts.

Release 5.0 against release 4.0
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Full block, 4.0
     - Full block, 5.0
     - Derivative, 4.0
     - Derivative, 5.0
   * - Synthesized cells, tile / top
     - 25,789 / 38,314
     - 26,638 / 38,813
     - 13,053 / 36,865
     - 13,568 / 37,595
   * - Synthesized flops, tile / top
     - 4,782 / 10,728
     - 4,871 / 10,816
     - 2,516 / 10,473
     - 2,579 / 10,561
   * - BIST after synthesis, tile / top (um2, flops at the scan flop's area)
     - none
     - 9,569 / 9,969, 88 flops and 5 clock gates each
     - none
     - 6,950 / 9,969, 62 and 88 flops
   * - BIST cells in the final layout, tile / top
     - none
     - 529 / 564
     - none
     - 393 / 594
   * - Die, tile / top (mm2)
     - 1.098 / 6.781
     - 1.116 / 6.851
     - 0.601 / 4.610
     - 0.601 / 4.610
   * - Standard cell area, tile / top (um2)
     - 552,305 / 1,098,350
     - 560,597 / 1,103,525
     - 285,850 / 1,076,480
     - 295,172 / 1,075,074
   * - Tile rows after placement
     - not recorded
     - 71.4%
     - 65.0%
     - 66.8%
   * - Setup at slow, tile / top (WNS; TNS 0 at every level)
     - +0.375 / +0.152 ns
     - +0.067 / +0.095 ns
     - +0.348 / +0.170 ns
     - +0.437 / +0.062 ns
   * - Hold at fast, tile / top
     - +0.105 / +0.097 ns
     - +0.092 / +0.098 ns
     - +0.078 / +0.098 ns
     - +0.099 / +0.100 ns
   * - Top clock, mean insertion and skew of the registers at slow
     - skew 0.350 ns
     - 2.694 ns, 0.304 ns
     - skew 0.345 ns
     - 2.340 ns, 0.300 ns
   * - Global route, edges over the adjusted capacity, tile / top
     - 8 / 0
     - 4 / 0
     - 0 / 24
     - 0 / 12
   * - Workload power, tile / top with its tiles
     - 14.97 / 78.69 mW
     - 14.64 / 77.29 mW
     - 8.22 / 47.17 mW
     - 8.40 / 48.30 mW
   * - Static IR drop, tile / top
     - 0.042% / 0.486%
     - 0.203% / 0.814%
     - 0.032% / 0.347%
     - 0.173% / 0.324%
   * - Longest scan chain of the top
     - 1,866
     - 1,894
     - 1,284
     - 1,305

The BIST's area after synthesis is the controller's (7,857 um2 with four
SRAMs, 6,094 with two) and the wrappers' generators and comparators (428
um2 for a coefficient SRAM, 528 for a sample SRAM). The BIST cells of the
final layout are those whose instance names hold bist, as the power
breakdown groups them. The tile's setup slack fell because the answer
register's valid now also selects the BIST status word on the way to
rec_data. The IR drops rose with the tiles' rail vias of one cut and the
top's vias removed beside the stack, and stay under the 1.5% of each level.

Power by unit
-------------

``make power-breakdown`` on the four record runs shows the BIST as a unit
of its own. With no test running its clock gates are closed:

.. list-table::
   :header-rows: 1

   * - Level
     - BIST cells
     - BIST registers
     - BIST power (mW)
     - Share
   * - ctp_tile
     - 529
     - 88
     - 0.022
     - 0.2%
   * - ctp_top (own cells)
     - 564
     - 88
     - 0.028
     - 0.1%
   * - ctp_e2_tile
     - 393
     - 62
     - 0.013
     - 0.2%
   * - ctp_e2_top (own cells)
     - 594
     - 88
     - 0.022
     - 0.2%

SRAM clocks and BIST inputs
---------------------------

Every SRAM's A_BIST_CLK shares the net of its A_CLK with the same lead. On
the final layouts the leads are 0.676 to 0.754 ns in the full tile and
0.733 to 0.734 ns in the derivative's tile (window 0.6 to 0.8 ns), and 0.524
to 0.587 ns and 0.501 to 0.559 ns at the tops (window 0.5 to 0.7 ns). The
least setup slack of a BIST input at slow is 1.400 ns (full tile), 2.156 ns
(full top), 3.520 ns (derivative's tile) and 1.536 ns (derivative's top),
and the least hold slack at fast 0.122 ns (``make sram-paths``).

Clean clone
-----------

A fresh clone of commit 893b20e beside the project's checkout, so that the
locked files apply, with an empty build folder and an empty HOME, ran
``make signoff SIGNOFF_FLAGS=--release`` in 112 minutes, with CI on another
clone of the same commit beside it for its first 20 minutes (runs
release-r50-tile, release-r50-top, release-r50-e2-tile and
release-r50-e2-top):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup slow / hold fast (ns)
     - Power (mW)
     - IR drop
   * - ctp_tile
     - SIGNOFF PASS, 30 passed, release true
     - +0.067 / +0.092
     - 14.64
     - 0.203%
   * - ctp_top
     - SIGNOFF PASS, 31 passed, release true
     - +0.095 / +0.098
     - 77.29
     - 0.814%
   * - ctp_e2_tile
     - SIGNOFF PASS, 30 passed, release true
     - +0.437 / +0.099
     - 8.40
     - 0.173%
   * - ctp_e2_top
     - SIGNOFF PASS, 31 passed, release true
     - +0.062 / +0.100
     - 48.30
     - 0.324%

The lock, goals and record checks passed at every level, and the figures
equal the record runs' to the last digit. The final DEFs are the same as in
the working build: SHA-256 2be2f00f... (ctp_tile), 69914779... (ctp_top),
480e5cac... (ctp_e2_tile) and e458dec2... (ctp_e2_top). Every project check
ended as it must for both products: flat timing in both modes at slow and
fast (full block +0.067 ns setup, +0.022 ns hold at fast; derivative +0.062
and +0.065 ns), summary latency 5 on the final netlists, scan shift through
all 4 and 16 chains, the four-state run, equivalence of every level with
the RTL, the floorplan, scan and spare check with its 36 of 36 bad cases,
TopMetal2, the SRAM lead checks and their bad cases, the hand-off SDC check
and its bad cases, the unit testbenches with the BIST's planted faults, the
unit checks of every mutant survivor and the mutant proofs with their bad
cases. The run ended with ``make handoff``: 48 files in four folders named
after the levels and a manifest naming the commit and the four release
runs.

CI (``.ci/run`` on a clean clone of 893b20e with an empty HOME) passed every
step in 19.6 minutes, its five lanes side by side at fixed thread counts,
while the release run shared the machine. The unit lane, with the BIST's
fault cases, took 1,174 s and set that time. On commit 3ec5f95, whose changes since
893b20e are documents and records, CI passed again in 17.3 minutes.

The flat hold slack at fast of the full block, +0.022 ns, is the thinnest
margin of the release. It is not on a path across the tiles' edges, which
keep +0.190 ns, and the levels' own sign-off runs give +0.092 and +0.098 ns
inside them; the path was not traced further. The tile's setup slack
of +0.067 ns is discussed above.

Scan enable and chain lengths
-----------------------------

The release record kept no scan_en slack or chain lengths from the release
run's flat timing and scan shift, and their logs went with the build folder,
so both were measured again on a rebuild. An empty build folder at commit 293ee07, whose
sources differ from 893b20e's only in documents, records and a grid script
that writes the same grid, gave the same four final DEFs (SHA-256 2be2f00f...,
69914779..., 480e5cac... and e458dec2...). The sign-off command passed all
four levels again, with the figures of the record runs and the record check
met (rebuild-r50-tile, rebuild-r50-top, rebuild-r50-e2-tile and
rebuild-r50-e2-top). On these runs, ``make top-flat-timing`` gave flat-r50
and flat-r50-e2, and ``make top-scan-sim`` gave scan-r50 and scan-r50-e2:

.. code-block:: text

   flat-r50:    flat: shift slow from scan_en to the scan mux selects (31188 SCE pins) setup 14.800 ns, hold 0.352 ns
   flat-r50:    flat: shift fast from scan_en to the scan mux selects (31188 SCE pins) setup 20.344 ns, hold 0.089 ns
   flat-r50:    flat: func fast setup WNS 1.949 ns, TNS 0.000 ns, hold WNS 0.022 ns
   flat-r50-e2: flat: shift slow from scan_en to the scan mux selects (21538 SCE pins) setup 16.027 ns, hold 0.351 ns
   flat-r50-e2: flat: shift fast from scan_en to the scan mux selects (21538 SCE pins) setup 20.685 ns, hold 0.100 ns
   flat-r50-e2: flat: func fast setup WNS 2.080 ns, TNS 0.000 ns, hold WNS 0.065 ns
   scan-r50:    scan_shift: 16 chains of 1893 1894 flops from /work/main/build/ctp_top/place.log
   scan-r50-e2: scan_shift: 16 chains of 1304 1305 flops from /work/main/build/ctp_e2_top/place.log

The flat setup and hold figures equal those of the release run. The
longest chains hold 1,894 flops in the full block (tile chain 0, 1 or 2 of
1,218 flops with 676 top flops, or tile chain 3 of 1,217 with 677) and
1,305 in the derivative. Every chain returned its pattern after as many
shift cycles as it holds flops. The figures of 1,895 and 1,306 given
earlier for the longest chains were the sum of the longest tile chain and
the longest top segment, which never share a chain.
