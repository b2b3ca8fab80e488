Timing study at 6.000 ns
========================

Release 3.0 keeps release 2.1's function and closes it at 166.7 MHz (6.000
ns) in place of 150 MHz (6.666 ns). Before anything changes, release 2.1's
layouts were timed at 6.000 ns to see which endpoints fail, in which unit
and why. The layouts are the tile of release 2.1 (DEF SHA-256 9816d404...),
the veto ECO's top (a1b42ab7...) and the flat netlist of the sign-off runs
signoff-r21-tile and signoff-r21-top, each on the sign-off's parasitics. The
constraints are release 2.1's own, taken from commit 6ba9391, with the func
period changed from 6.666 to 6.0 ns and nothing else. Shift stays at 40 ns.

How it was run
--------------

``make timing-study`` writes the constraint copies into build/study/sdc and
times each level (tile, top, flat) in both modes at slow and fast, one
session for each mode and corner, with the place-and-route tool's timer that
the flow uses. Each session writes the 3,000 worst endpoints for setup and
for hold, the worst path of every failing endpoint, the register clock
arrivals and the SRAM figures, and the flat session at slow also writes the
tile port budgets. The layouts are read and never rebuilt, and the target
stops at once if a DEF is not release 2.1's. ``scripts/timing_groups`` then
sorts the failing endpoints by unit and cause (build/study/groups.txt). The
whole target takes about half a minute at 8 threads.

Two checks tie the study to the sign-off. At 6.666 ns the same sessions give
the release's figures, with setup of +0.3397 ns for the tile, +0.2337 ns for
the top and +0.2337 ns flat, and hold of +0.091, +0.082 and +0.049 ns at
fast. The sign-off runs signoff-r21-tile and signoff-r21-top gave +0.3397 and
+0.2349 ns with the same hold, and flat-r21 gave +0.235 and +0.049 ns. At
6.000 ns the flow's own ECO timing step (``ECO_STEP=report``), which reads all
three corners in one session, agrees with the study within 1.2 ps at slow and
fast in both modes.

``make timing-study-broken`` shows the grouping refusing four bad lists: an
empty one, one with a row that it cannot read, one cut short of its failing
endpoints and one without its paths. It prints no table for any of them and
exits with an error. The target also stops on a layout whose DEF is not
release 2.1's, as ``make study-inputs STUDY_TOP=build/ctp_top`` showed, and on
a constraint copy in which the period change touches another line or none,
as a copy of the current constraints (already at 6.0 ns) showed.

Figures by level
----------------

Setup and hold in ns in both modes at 6.000 ns (shift at 40 ns). Failing
counts are endpoints.

.. list-table::
   :header-rows: 1

   * - Level
     - func slow setup (WNS, TNS, failing)
     - func fast setup
     - func hold, slow and fast
     - shift setup, slow and fast
     - shift hold, slow and fast
   * - ctp_tile
     - -0.326, -29.069, 288
     - +1.286
     - +0.274, +0.091
     - +22.502, +23.286
     - +0.274, +0.091
   * - ctp_top
     - -0.432, -1.195, 25
     - +1.906
     - +0.201, +0.082
     - +20.930, +22.606
     - +0.201, +0.082
   * - flat
     - -0.432, -117.472, 1,177
     - +1.978
     - +0.201, +0.049
     - +21.068, +22.678
     - +0.201, +0.049

Only func setup at slow fails. Hold does not depend on the period and is as
signed off. The typical corner, from the flow's step, keeps +1.002 ns
(tile) and +1.312 ns (top). Another 43 tile endpoints and 192 top endpoints
lie within 0.1 ns of failing, most of the top's at the sample SRAMs' read
registers.

Failing endpoints by cause
--------------------------

Each failing endpoint goes to the unit of its endpoint and to the first cause
that fits: a start at a reset register, a start at an SRAM (read), an end at
an SRAM (address and control), a start or end at a port, a path through a
tile pin in flat timing, and then skew or wire. A path counts as clock skew
or wire where its lost skew (launch clock minus capture clock, pessimism
removed) or its wire delay alone is at least its violation, and the larger
of the two names it. Every other path counts as logic depth. Skew and wire
below are group means in ns. Clock skew is not among the causes first
looked for, but the top's failures cannot be told without it.

Tile at slow:

.. list-table::
   :header-rows: 1

   * - Cause
     - Unit
     - Endpoints
     - WNS
     - TNS
     - Skew
     - Wire
     - Worst path
   * - SRAM read
     - sram
     - 192
     - -0.207
     - -17.001
     - +0.002
     - 0.000
     - engine 2 u_macro/A_DOUT[16] to u_sram.read_data[16]
   * - logic depth
     - multiplier
     - 35
     - -0.326
     - -6.770
     - -0.104
     - 0.027
     - engine 0 u_window.sample[1] to u_multiplier.partial_low[21] (lane 2)
   * - logic depth
     - dot_product
     - 25
     - -0.207
     - -3.242
     - -0.070
     - 0.017
     - engine 2 first_pipe[3] to sum[0][32]
   * - clock skew
     - multiplier
     - 20
     - -0.145
     - -1.108
     - -0.111
     - 0.028
     - engine 0 u_sram.read_data[2] to u_multiplier.partial_high[20] (lane 0)
   * - clock skew
     - dot_product
     - 12
     - -0.069
     - -0.477
     - -0.087
     - 0.018
     - engine 0 u_multiplier.product[0] (lane 1) to sum[1][33]
   * - logic depth
     - bin_decision
     - 3
     - -0.182
     - -0.461
     - -0.081
     - 0.017
     - engine 1 u_dot_product.sum[0][0] to stage2_above[3]
   * - clock skew
     - bin_decision
     - 1
     - -0.011
     - -0.011
     - -0.092
     - 0.016
     - engine 2 u_dot_product.sum[0][1] to stage2_above[3]

Top at slow:

.. list-table::
   :header-rows: 1

   * - Cause
     - Unit
     - Endpoints
     - WNS
     - TNS
     - Skew
     - Wire
     - Worst path
   * - reset fan-out
     - out_fifo
     - 1
     - -0.432
     - -0.432
     - -0.292
     - 0.148
     - u_reset_pipe.core_rst_n to u_out_fifo.answer_data[1]
   * - SRAM read
     - sram
     - 12
     - -0.047
     - -0.408
     - +0.079
     - 0.006
     - u_ingest.g_tile[0].u_sram A_DOUT[41] to read_data[41]
   * - clock skew
     - cluster_net
     - 8
     - -0.069
     - -0.259
     - -0.313
     - 0.028
     - u_cell_map.snapshot_bank[1] to u_cluster_net.stage1_sector[0][6][17]
   * - wire
     - feeder
     - 2
     - -0.056
     - -0.065
     - -0.093
     - 0.115
     - u_ingest.g_tile[3].u_feeder.phase[4] to current_family
   * - clock skew
     - feeder
     - 1
     - -0.027
     - -0.027
     - -0.078
     - 0.074
     - u_ingest.g_tile[2].u_feeder.phase[5] to current_complete
   * - wire
     - sample_port
     - 1
     - -0.004
     - -0.004
     - -0.083
     - 0.441
     - u_ingest.u_timer.number[0] to u_ingest.u_port.held_seen

Flat timing at slow gives exactly four copies of the tile's groups and one of
the top's, with the same worst slacks. The tiles hold 768 SRAM reads (-68.002
ns), 252 logic depth and 132 clock skew endpoints, and the top its 25. No
failing path crosses a tile pin, so the group for clock latency between tile
and top is empty, and so are the groups for SRAM address and control and for
port budgets. From build/study/groups.txt, with the worst paths left out:

.. code-block:: text

   flat func slow setup at 6.000 ns (func_slow_setup.txt): WNS -0.4323 ns, TNS -117.4722 ns, 1177 failing endpoints, 364 more within 0.1 ns
     cause                      unit                 count      WNS       TNS    skew   wire
     SRAM read                  tile.sram              768  -0.2072  -68.0022  +0.002  0.000
     logic depth                tile.multiplier        140  -0.3263  -27.0779  -0.104  0.026
     logic depth                tile.dot_product       100  -0.2069  -12.9659  -0.070  0.016
     clock skew                 tile.multiplier         80  -0.1453   -4.4315  -0.111  0.027
     clock skew                 tile.dot_product        48  -0.0685   -1.9086  -0.087  0.017
     logic depth                tile.bin_decision       12  -0.1821   -1.8452  -0.081  0.017
     reset fan-out              top.out_fifo             1  -0.4323   -0.4323  -0.292  0.148

Causes
------

SRAM read. All 48 read bits of every coefficient SRAM fail (-0.044 and
-0.049 ns in engines 0 and 1, -0.207 and -0.174 ns in engines 2 and 3),
which is 58% of the tile's TNS. The macro's clock-to-output takes 5.58 ns
at slow with the late derate, and its read register sits at the pins, so
nothing but the clock can give the time back. Engines 2 and 3 fail by more because their
SRAM clock arrives 0.10 ns later than that of engines 0 and 1, while their
read registers, behind u_capture_gate, come at most 0.035 ns later. Of the
top's sample SRAMs only SRAM 0 fails (-0.047 ns), and all four are within
0.1 ns.

Logic depth in the engines. The multiplier's partial products take about
27 cells from window.sample or sram.read_data to partial_low and
partial_high, and the dot product's first sum stage 32 cells. At
6.000 ns these miss by up to 0.326 ns with almost no wire (0.03 ns), so the
fix is in the pipeline or the cells, not the placement. The bin decision's
compare from sum misses by 0.182 ns.

Clock skew. In the tile, 33 endpoints would meet with a balanced clock.
Their launch and capture registers sit on different gated branches, and the
launch branch ends about 0.1 ns later. At the top, cell_map's snapshot_bank
registers hang on an ungated leaf and are clocked at 2.83 ns, while
cluster_net's stage 1 registers, behind their clock gate, are clocked at
2.43 ns. Stage 1 thus loses 0.31 ns after pessimism removal and misses by
0.069 ns after 28 cells.

Reset fan-out. The top's worst path is the CONTROL read-back that the veto
ECO wired from spare cells. It runs from u_reset_pipe.core_rst_n through the
register read value into u_out_fifo.answer_data[1], over 1.6 mm of wire, with
a launch clock 0.29 ns late. It misses by 0.432 ns. It is one endpoint, and
release 3.0's top, built from the RTL again, places this logic afresh.

Wire. The feeders' phase registers reach current_family and
current_complete over nets of 411 um (feeder 3) and 507 um (feeder 2), and
these three paths miss by 0.009 to 0.056 ns, two counted as wire and one as
skew. The frame timer's path into the sample port's held_seen misses by
0.004 ns, and its longest net takes 0.231 ns over 683 um.

Tile port budgets
-----------------

Release 2.1's tile SDC gives every port 4.0 ns outside the tile against the
mean register clock arrival (``at_mean_arrival clk`` names the clock pin of
the register nearest the mean as the reference pin). The flat timing splits each tile pin
into the part outside the tile and the part inside, both counted from the
mean clock arrival of that tile's registers. For an input, the outside part
is the arrival at the pin less that mean, and the inside part is the period
less 0.2 ns uncertainty less the required time at the pin (also against the
mean). For an output it is the other way round. The wire between the top's
driver and the tile's first cell is counted outside. The figures are the
worst of any pin of the group in any of the four tiles. Since they do not
depend on the period, 6.666 and 6.000 ns give them to the picosecond, and
only the slack differs.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Outside (ns)
     - Inside (ns)
     - Worst slack through the pins at 6.666 ns
     - At 6.000 ns
     - Outside shares supported at 6.000 ns
     - Proposed share
   * - win_* in
     - 216
     - 2.323 (win_data[59])
     - 1.133 (win_valid)
     - +3.071
     - +2.405
     - 2.62 to 4.67
     - 3.65
   * - cfg_* in
     - 276
     - 0.963 (cfg_valid)
     - 1.304 (cfg_valid)
     - +4.214
     - +3.548
     - 1.26 to 4.50
     - 2.90
   * - rst_n in
     - 4
     - 3.328
     - 1.151
     - +2.171
     - +1.505
     - 3.63 to 4.65
     - 4.15
   * - scan_in in
     - 16
     - 3.949 (scan_in[0])
     - 1.271 (scan_in[1])
     - +1.272
     - +0.606
     - 4.25 to 4.53
     - 4.40
   * - rec_* out
     - 256
     - 1.562 (rec_valid)
     - 1.612 (rec_data[48])
     - +3.925
     - +3.259
     - 1.86 to 4.19
     - 3.00
   * - scan_out out
     - 16
     - 1.584 (scan_out[2])
     - 1.821 (scan_out[1])
     - +3.468
     - +2.802
     - 1.88 to 3.98
     - 2.95

A share is supported when the outside part plus a 0.3 ns margin fits under
it and the inside part fits in what it leaves of 5.8 ns. Each proposed share
sits midway in that range, so that the tile and the top keep equal room. The
old 4.0 ns lies inside the range for win, cfg, rst_n and rec, but not for
scan_in, whose outside part already carries the top's 2.7 ns input budget,
nor for scan_out, whose inside part of 1.82 ns does not fit in the 1.8 ns
that 4.0 ns leaves. The outside part of rst_n (3.33 ns) comes from one
register, u_reset_pipe.tile_rst_n, that drives the reset pins of all four
tiles.

Clocks and SRAMs
----------------

Register clock arrivals at slow, midway between early and late, with SRAMs
and clock gates left out. The tile alone is timed from its own clock pin.
These equal the sign-off's clock latency and skew of both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Min
     - Max
     - Mean
     - Skew (max - min)
   * - ctp_tile alone
     - 4,782
     - 1.562
     - 1.713
     - 1.627
     - 0.152
   * - ctp_top alone
     - 10,728
     - 2.515
     - 2.859
     - 2.638
     - 0.344
   * - flat, each tile
     - 4,782
     - 2.354 to 2.382
     - 2.506 to 2.534
     - 2.420 to 2.447
     - 0.152
   * - flat, all
     - 29,856
     - 2.354
     - 2.859
     - 2.507
     - 0.505

The tile clock pins are reached at 0.845 to 0.862 ns, and the tiles'
registers are clocked about 0.2 ns before the top's mean. That costs the
paths into the tiles and helps those out of them, and no crossing path
comes near failing.

Every SRAM at 6.000 ns, in flat timing. The clock columns are arrivals at
slow (ns). The slack columns give the read path from A_DOUT (slow), setup at
the address and control pins and at the write data pins (slow), hold at the
address and control pins (fast) and hold of the read data at its registers
(fast).

.. list-table::
   :header-rows: 1

   * - SRAM
     - A_CLK
     - Read registers
     - Read
     - Address and control setup
     - Data setup
     - Address and control hold
     - Read hold
   * - u_tile_0 engine 0
     - 2.354
     - 2.454 to 2.460
     - -0.044
     - +3.861 (A_MEN)
     - +3.158
     - +0.163 (A_WEN)
     - +1.766
   * - u_tile_0 engine 1
     - 2.356
     - 2.464 to 2.473
     - -0.049
     - +3.720 (A_MEN)
     - +3.163
     - +0.161 (A_REN)
     - +1.759
   * - u_tile_0 engine 2
     - 2.453
     - 2.489 to 2.494
     - -0.207
     - +4.068 (A_MEN)
     - +3.490
     - +0.150 (A_REN)
     - +1.794
   * - u_tile_0 engine 3
     - 2.455
     - 2.449 to 2.456
     - -0.174
     - +3.796 (A_MEN)
     - +3.491
     - +0.196 (A_ADDR[7])
     - +1.805
   * - u_tile_1 engine 0
     - 2.343
     - 2.442 to 2.449
     - -0.044
     - +3.861 (A_MEN)
     - +3.158
     - +0.163 (A_WEN)
     - +1.766
   * - u_tile_1 engine 1
     - 2.344
     - 2.452 to 2.461
     - -0.049
     - +3.720 (A_MEN)
     - +3.163
     - +0.161 (A_REN)
     - +1.759
   * - u_tile_1 engine 2
     - 2.441
     - 2.477 to 2.482
     - -0.207
     - +4.068 (A_MEN)
     - +3.490
     - +0.150 (A_REN)
     - +1.794
   * - u_tile_1 engine 3
     - 2.443
     - 2.438 to 2.444
     - -0.174
     - +3.796 (A_MEN)
     - +3.491
     - +0.196 (A_ADDR[7])
     - +1.805
   * - u_tile_2 engine 0
     - 2.370
     - 2.469 to 2.476
     - -0.044
     - +3.861 (A_MEN)
     - +3.158
     - +0.163 (A_WEN)
     - +1.766
   * - u_tile_2 engine 1
     - 2.372
     - 2.479 to 2.488
     - -0.049
     - +3.720 (A_MEN)
     - +3.163
     - +0.161 (A_REN)
     - +1.759
   * - u_tile_2 engine 2
     - 2.469
     - 2.505 to 2.510
     - -0.207
     - +4.068 (A_MEN)
     - +3.490
     - +0.150 (A_REN)
     - +1.794
   * - u_tile_2 engine 3
     - 2.470
     - 2.465 to 2.472
     - -0.174
     - +3.796 (A_MEN)
     - +3.491
     - +0.196 (A_ADDR[7])
     - +1.805
   * - u_tile_3 engine 0
     - 2.360
     - 2.459 to 2.466
     - -0.044
     - +3.861 (A_MEN)
     - +3.158
     - +0.163 (A_WEN)
     - +1.766
   * - u_tile_3 engine 1
     - 2.361
     - 2.469 to 2.478
     - -0.049
     - +3.720 (A_MEN)
     - +3.163
     - +0.161 (A_REN)
     - +1.759
   * - u_tile_3 engine 2
     - 2.458
     - 2.494 to 2.499
     - -0.207
     - +4.068 (A_MEN)
     - +3.490
     - +0.150 (A_REN)
     - +1.794
   * - u_tile_3 engine 3
     - 2.460
     - 2.454 to 2.461
     - -0.174
     - +3.796 (A_MEN)
     - +3.491
     - +0.196 (A_ADDR[7])
     - +1.805
   * - top sample SRAM 0 (u_ingest.g_tile[0])
     - 2.628
     - 2.759 to 2.765
     - -0.047
     - +1.801 (A_ADDR[1])
     - +0.996
     - +0.144 (A_ADDR[7])
     - +1.737
   * - top sample SRAM 1
     - 2.628
     - 2.774 to 2.836
     - +0.062
     - +0.708 (A_REN)
     - +1.142
     - +0.152 (A_ADDR[1])
     - +1.709
   * - top sample SRAM 2
     - 2.563
     - 2.712 to 2.769
     - +0.043
     - +1.809 (A_MEN)
     - +1.185
     - +0.146 (A_ADDR[0])
     - +1.715
   * - top sample SRAM 3
     - 2.563
     - 2.772 to 2.794
     - +0.003
     - +1.406 (A_MEN)
     - +0.705
     - +0.168 (A_ADDR[4])
     - +1.631

An SRAM clock that runs d earlier adds d to the read slack and to the hold
at the SRAM's inputs, and takes d from the setup at its inputs and from the
hold of the read registers. In the tiles the inputs' setup (3.16 ns at the
least, on the write data) and the read hold (1.76 ns) leave room for well
over the 0.21 ns that engine 2 needs, so the coefficient SRAMs' clock can
run 0.3 ns earlier with more than 1.4 ns to spare on either limit. The top's
sample SRAMs need 0.05 ns and allow 0.70 ns, set by SRAM 3's write data and
SRAM 1's read enable. Write data hold at fast is +0.095 ns at the least in
the tiles and +0.148 ns at the top, and only grows when the clock moves
earlier.

What was not run
----------------

No sign-off run was made at 6.000 ns, so the sign-off's own checks of
clocks, slew and port skew at the new period are not covered here. The
study times func and shift at slow and fast, and the typical corner only
through the flow's step, with the worst paths that it keeps. The flat
sessions use the place-and-route tool's timer, like the level sessions,
where ``make top-flat-timing`` uses OpenSTA, and at 6.666 ns the two agree
within 2 ps. The port budgets read the required time at each pin,
which leaves out the clock pessimism removal of the path, so the inside
parts can be up to about 0.08 ns larger than a path report gives. The
grouping's rule for skew and wire is a judgement of the first cause, and a
path may suffer from both. The group table lists both means, so that you
can weigh them yourself.
