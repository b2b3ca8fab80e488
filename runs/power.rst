Workload power
==============

Release 1.1 (commit c7fb570) draws 123.24 mW on the testbench's sustained
workload at typ_1p20V_25C: 22.70 mW in each of the four tiles and 32.44 mW in
the top's own cells. These are the power figures of the clean clone's
sign-off runs release-tile-2 and release-mask (`Release 1.1
<release_1.1.rst>`__). This record breaks them down by unit and by class of
cell, as the starting point of the power work of release 2.0.

The workload is the bench's ``+test=workload`` run on the final netlists:
4,146 cycles at 150 MHz with reset, the coefficient load by broadcast from
cycle 10, alignment at cycle 317 and then whole frames, 792 fit records and 6
summaries. Every rate below is an average over the 4,146 cycles, so the
coefficient writes and the flagged fits of the first frame are part of it.

Method
------

``make power-breakdown POWER_RUN=DIR POWER_OUT=FILE`` runs
scripts/power_breakdown on one sign-off run folder and writes its tables as
plain text. The figures below come from build/power/release-tile-2.txt and
build/power/release-mask.txt, made from the folders ctp_tile and
ctp_top_cell_mask of /var/cache/ulexite-rel11/clone/build/signoff in 20 s and
43 s. The script reads report.json, power/instances.tsv,
activity/activity.tcl, the final netlist and the Liberty models. It exits 1
with a message on a missing file or section, on a line of the activity file
that it cannot read, on a netlist instance that instances.tsv lacks or an
instance with power that the netlist lacks, and on a timer that does not
reproduce instances.tsv. ``make
power-breakdown-cases`` shows the first two on copies of release-tile-2:

.. code-block:: text

   power_breakdown: FAIL, .../power/cases/no_instances/power/instances.tsv is missing
   power_breakdown: FAIL, .../power/cases/bad_activity/activity/activity.tcl:4: unparsed line 'set_power_activity -global -activity 0.1'
   power_breakdown: failed on both bad runs as it must

The timer splits each register's power between its clock pin and its data.
An openroad session (scripts/power_breakdown.tcl) reads the run's
layout/final.odb with its typ_1p20V_25C parasitics and power/ports.sdc, the
cells' typical Liberty and the run's macro models, and sources
activity/activity.tcl. It stops if any pin lacks workload activity, and
writes the power of every instance, which equals instances.tsv to the last
digit on every instance of both runs. It then sets the transition rate of
every register pin except the clock pin to zero, each pin keeping its
workload duty, and writes each register's power again. That figure is the
register's clock pin class. It holds the clock pin's internal power and the
register's leakage (0.007 mW in the whole tile). The rest of the register's
power in instances.tsv is its data class, which holds the internal power of
the D, scan, reset and Q pins and the switching power of the Q net. The
switching power of a clock net stays with the buffer or gate that drives it.

Every clock gate, and every buffer or inverter whose input lies on the clock
network (from clk through buffers, inverters and gates), counts as clock
buffers and gates. Other buffers, hold delay cells included, are other
buffers, the macros are SRAM, and the rest is combinational. The register
classes add up to the sign-off report's sequential_power_mw, the clock class
equals its clock_power_mw, and buffers and combinational add up to its
combinational_power_mw. Units follow the instance names. Most combinational
cells and every buffer that the flow inserted carry no hierarchical name, so
such a cell goes to the unit of the named cells that its outputs reach
through other unnamed cells. A cell that reaches several units of one engine
counts as shared within that engine, one that reaches further as shared
across the level, one that reaches only pins by the cells that drive it, and
one that drives only an SRAM's pins to that SRAM's wrapper. The clock trunk
therefore lies in the shared rows. Buses and gates are summed over their
copies (engines, sample channels, map cells, FIFO entries), with the three
multiplier lanes kept apart. Bus names of the tile are given below
g_engine[*].u_engine where they lie in the engines.

Accesses per cycle are the duty of the macro's A_MEN pin, and writes that of
A_WEN, both active high in the macro's Liberty and model. The wrappers raise
A_MEN only with A_REN or A_WEN, so the reads are the rest, and they equal
A_REN's duty in every macro. An engine's fits are counted from its fit
control. A slot's start pulses ``u_control.delay[2]`` and ``read_first``
once, each further iteration pulses ``read_first`` again, and each iteration
holds ``read_valid`` for its 16 reads. The bin decision's ``decision_valid``
follows the first and second iteration only, which gives the fits that took
three. A window of a sample SRAM is counted by its feeder's ``win_tag``
pulse.

Three things stay unchecked. The timer takes A_MEN, A_WEN and A_REN of a
macro as independent, because it weighs each state of the clock pin's power
by the product of their duties, so it counts a read (A_MEN and A_REN
together, each high in about a quarter of the cycles) about a quarter as
often as it happens. The last column of the SRAM tables multiplies the reads
and writes counted on the pins by the macro Liberty's energy per access
instead. That column is an estimate from the typical Liberty alone, without
the macro's pin power, and it puts the coefficient SRAMs at 7.54 mW and the
sample SRAMs at 10.32 mW against the timer's 2.40 and 4.75 mW. The tile would
then draw 27.8 mW and the top's own cells 38.0 mW. The activity comes from a
simulation without cell delays, as the sign-off report notes, so glitches
are left out, most likely in the multipliers' logic. The testbench also
fills every idle cycle of the sample bus with random bits, so the sample
port's pin registers change in half of the cycles, which a hub that holds
its bus would not cause.

Release 1.1
-----------

Tile
~~~~

.. list-table:: ctp_tile by unit and class, mW (release-tile-2, commit c7fb570)
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Register clock pins
     - Register data
     - Clock buffers and gates
     - Other buffers
     - Combinational
     - SRAM
     - Total
     - Share (%)
   * - Multipliers
     - 12,119
     - 864
     - 4.540
     - 0.727
     - 1.051
     - 0.087
     - 1.070
     - 0.000
     - 7.475
     - 32.9
   * - Dot product accumulators
     - 3,302
     - 460
     - 0.848
     - 0.403
     - 0.226
     - 0.009
     - 0.289
     - 0.000
     - 1.775
     - 7.8
   * - Bin decision
     - 3,162
     - 196
     - 1.122
     - 0.103
     - 0.172
     - 0.001
     - 0.276
     - 0.000
     - 1.674
     - 7.4
   * - Fit control
     - 523
     - 116
     - 0.631
     - 0.108
     - 0.013
     - 0.000
     - 0.036
     - 0.000
     - 0.788
     - 3.5
   * - Window buffer
     - 3,518
     - 1,712
     - 0.835
     - 0.533
     - 0.158
     - 0.033
     - 0.136
     - 0.000
     - 1.696
     - 7.5
   * - Divider
     - 1,478
     - 180
     - 0.125
     - 0.049
     - 0.074
     - 0.004
     - 0.044
     - 0.000
     - 0.297
     - 1.3
   * - Fit result
     - 2,177
     - 808
     - 0.515
     - 0.256
     - 0.064
     - 0.001
     - 0.044
     - 0.000
     - 0.880
     - 3.9
   * - Coefficient SRAM
     - 4
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 2.398
     - 2.398
     - 10.6
   * - SRAM wrapper
     - 711
     - 196
     - 0.282
     - 0.175
     - 0.145
     - 0.026
     - 0.022
     - 0.000
     - 0.649
     - 2.9
   * - Port and merge registers
     - 1,068
     - 249
     - 1.244
     - 0.101
     - 0.161
     - 0.037
     - 0.011
     - 0.000
     - 1.553
     - 6.8
   * - Shared within an engine
     - 1,528
     - 0
     - 0.000
     - 0.000
     - 1.122
     - 0.044
     - 0.146
     - 0.000
     - 1.313
     - 5.8
   * - Shared across the tile
     - 872
     - 0
     - 0.000
     - 0.000
     - 2.081
     - 0.068
     - 0.053
     - 0.000
     - 2.202
     - 9.7
   * - Total
     - 30,462
     - 4,781
     - 10.142
     - 2.456
     - 5.266
     - 0.310
     - 2.128
     - 2.398
     - 22.700
     - 100.0

.. list-table:: Twenty largest consumers of ctp_tile (release-tile-2, commit c7fb570)
   :header-rows: 1

   * - Rank
     - Consumer
     - Cells
     - mW
     - Share (%)
   * - 1
     - Coefficient SRAM, macros
     - 4
     - 2.398
     - 10.6
   * - 2
     - Shared across the tile, clock buffers and gates
     - 98
     - 2.081
     - 9.2
   * - 3
     - Shared within an engine, clock buffers and gates
     - 71
     - 1.122
     - 4.9
   * - 4
     - Multipliers, combinational
     - 10,704
     - 1.070
     - 4.7
   * - 5
     - Multipliers, clock buffers and gates
     - 79
     - 1.051
     - 4.6
   * - 6
     - ``u_dot_product.sum`` registers
     - 408
     - 0.918
     - 4.0
   * - 7
     - ``u_decision.stage1_magnitude`` registers
     - 136
     - 0.866
     - 3.8
   * - 8
     - ``u_dot_product.g_lane[2].u_multiplier.product`` registers
     - 112
     - 0.716
     - 3.2
   * - 9
     - ``u_dot_product.g_lane[1].u_multiplier.product`` registers
     - 112
     - 0.681
     - 3.0
   * - 10
     - ``u_dot_product.g_lane[0].u_multiplier.product`` registers
     - 112
     - 0.660
     - 2.9
   * - 11
     - ``u_dot_product.g_lane[2].u_multiplier.partial_low`` registers
     - 88
     - 0.569
     - 2.5
   * - 12
     - ``u_dot_product.g_lane[2].u_multiplier.partial_high`` registers
     - 88
     - 0.562
     - 2.5
   * - 13
     - ``u_dot_product.g_lane[1].u_multiplier.partial_low`` registers
     - 88
     - 0.534
     - 2.4
   * - 14
     - ``u_dot_product.g_lane[0].u_multiplier.partial_low`` registers
     - 88
     - 0.523
     - 2.3
   * - 15
     - ``u_dot_product.g_lane[1].u_multiplier.partial_high`` registers
     - 88
     - 0.520
     - 2.3
   * - 16
     - ``u_dot_product.g_lane[0].u_multiplier.partial_high`` registers
     - 88
     - 0.502
     - 2.2
   * - 17
     - ``u_window.g_staging[*].word`` registers
     - 768
     - 0.453
     - 2.0
   * - 18
     - ``u_sram.read_data`` registers
     - 192
     - 0.434
     - 1.9
   * - 19
     - ``rec_data`` registers
     - 63
     - 0.421
     - 1.9
   * - 20
     - ``win_samples_q`` registers
     - 48
     - 0.313
     - 1.4

.. list-table:: Clock gates of ctp_tile by group, power in mW (release-tile-2, commit c7fb570)
   :header-rows: 1

   * - Gates
     - Count
     - Enable duty
     - Duty range
     - Registers
     - Clock buffers
     - Gate and buffers
     - Register clock pins
     - Register data
     - Total
   * - ``u_dot_product.u_sum_gate``
     - 4
     - 0.253
     - 0.232 to 0.266
     - 408
     - 78
     - 0.223
     - 0.536
     - 0.382
     - 1.141
   * - ``u_sram.u_capture_gate``
     - 4
     - 0.253
     - 0.233 to 0.266
     - 192
     - 48
     - 0.133
     - 0.261
     - 0.173
     - 0.568
   * - ``u_window.g_staging[*].u_gate``
     - 16
     - 0.012
     - 0.012 to 0.013
     - 768
     - 178
     - 0.059
     - 0.052
     - 0.401
     - 0.512
   * - ``u_result.u_final_gate``
     - 4
     - 0.012
     - 0.012
     - 468
     - 91
     - 0.023
     - 0.031
     - 0.202
     - 0.256
   * - ``u_result.u_divider.u_gate``
     - 4
     - 0.121
     - 0.121
     - 180
     - 56
     - 0.074
     - 0.125
     - 0.049
     - 0.248
   * - ``u_window.u_active_gate``
     - 4
     - 0.012
     - 0.012 to 0.013
     - 808
     - 152
     - 0.030
     - 0.054
     - 0.046
     - 0.130
   * - ``u_result.u_record_gate``
     - 4
     - 0.012
     - 0.012
     - 252
     - 55
     - 0.017
     - 0.018
     - 0.014
     - 0.049
   * - ``u_write_data_gate``
     - 1
     - 0.062
     - 0.062
     - 48
     - 16
     - 0.012
     - 0.016
     - 0.011
     - 0.038
   * - Total
     - 41
     -  
     -  
     - 3,124
     - 674
     - 0.570
     - 1.092
     - 1.278
     - 2.940

.. list-table:: Registers of ctp_tile behind no gate, power in mW (release-tile-2, commit c7fb570)
   :header-rows: 1

   * - Bus
     - Registers
     - Q transitions per cycle
     - Register clock pins
     - Register data
     - Total
   * - ``u_decision.stage1_magnitude``
     - 136
     - 0.049
     - 0.787
     - 0.079
     - 0.866
   * - ``u_dot_product.g_lane[2].u_multiplier.product``
     - 112
     - 0.075
     - 0.622
     - 0.094
     - 0.716
   * - ``u_dot_product.g_lane[1].u_multiplier.product``
     - 112
     - 0.074
     - 0.582
     - 0.100
     - 0.681
   * - ``u_dot_product.g_lane[0].u_multiplier.product``
     - 112
     - 0.078
     - 0.560
     - 0.100
     - 0.660
   * - ``u_dot_product.g_lane[2].u_multiplier.partial_low``
     - 88
     - 0.077
     - 0.489
     - 0.080
     - 0.569
   * - ``u_dot_product.g_lane[2].u_multiplier.partial_high``
     - 88
     - 0.055
     - 0.504
     - 0.058
     - 0.562
   * - ``u_dot_product.g_lane[1].u_multiplier.partial_low``
     - 88
     - 0.076
     - 0.457
     - 0.078
     - 0.534
   * - ``u_dot_product.g_lane[0].u_multiplier.partial_low``
     - 88
     - 0.082
     - 0.440
     - 0.083
     - 0.523
   * - ``u_dot_product.g_lane[1].u_multiplier.partial_high``
     - 88
     - 0.065
     - 0.451
     - 0.069
     - 0.520
   * - ``u_dot_product.g_lane[0].u_multiplier.partial_high``
     - 88
     - 0.060
     - 0.436
     - 0.066
     - 0.502
   * - ``rec_data``
     - 63
     - 0.022
     - 0.401
     - 0.020
     - 0.421
   * - ``win_samples_q``
     - 48
     - 0.080
     - 0.270
     - 0.044
     - 0.313
   * - ``cfg_data_q``
     - 48
     - 0.014
     - 0.300
     - 0.010
     - 0.310
   * - ``u_window.selected``
     - 48
     - 0.064
     - 0.256
     - 0.045
     - 0.301
   * - ``u_window.sample``
     - 48
     - 0.064
     - 0.256
     - 0.039
     - 0.294
   * - ``u_window.staged_tag``
     - 40
     - 0.003
     - 0.218
     - 0.002
     - 0.221
   * - 48 other buses
     - 362
     - 0.050
     - 2.021
     - 0.211
     - 2.235
   * - Total
     - 1,657
     - 0.060
     - 9.050
     - 1.178
     - 10.228

Top
~~~

.. list-table:: ctp_top's own cells by unit and class, mW (release-mask, commit c7fb570)
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Register clock pins
     - Register data
     - Clock buffers and gates
     - Other buffers
     - Combinational
     - SRAM
     - Total
     - Share (%)
   * - Sample port
     - 1,214
     - 288
     - 0.937
     - 1.436
     - 0.142
     - 0.520
     - 0.142
     - 0.000
     - 3.176
     - 9.8
   * - Unpacker
     - 4,993
     - 1,035
     - 0.390
     - 0.040
     - 0.242
     - 0.265
     - 0.121
     - 0.000
     - 1.059
     - 3.3
   * - Sample SRAMs
     - 4
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 4.754
     - 4.754
     - 14.7
   * - Sample SRAM wrappers
     - 1,036
     - 260
     - 0.286
     - 0.350
     - 0.220
     - 0.694
     - 0.301
     - 0.000
     - 1.851
     - 5.7
   * - Feeders
     - 3,079
     - 484
     - 1.494
     - 0.622
     - 0.382
     - 0.139
     - 0.132
     - 0.000
     - 2.768
     - 8.5
   * - Timer
     - 138
     - 29
     - 0.165
     - 0.025
     - 0.000
     - 0.005
     - 0.006
     - 0.000
     - 0.200
     - 0.6
   * - Cell mask
     - 754
     - 256
     - 0.006
     - 0.379
     - 0.013
     - 0.138
     - 0.174
     - 0.000
     - 0.711
     - 2.2
   * - Cell map
     - 12,140
     - 5,252
     - 0.242
     - 1.166
     - 1.699
     - 0.229
     - 0.400
     - 0.000
     - 3.736
     - 11.5
   * - Cluster network
     - 19,088
     - 1,174
     - 0.036
     - 0.012
     - 0.025
     - 0.006
     - 0.012
     - 0.000
     - 0.091
     - 0.3
   * - Summary
     - 400
     - 65
     - 0.391
     - 0.000
     - 0.119
     - 0.000
     - 0.000
     - 0.000
     - 0.511
     - 1.6
   * - Output FIFO
     - 3,924
     - 1,167
     - 0.903
     - 1.055
     - 0.172
     - 0.191
     - 0.181
     - 0.000
     - 2.502
     - 7.7
   * - Record merge
     - 830
     - 321
     - 2.031
     - 0.150
     - 0.316
     - 0.087
     - 0.029
     - 0.000
     - 2.613
     - 8.1
   * - Configuration registers
     - 1,298
     - 390
     - 0.843
     - 0.827
     - 0.234
     - 1.256
     - 0.555
     - 0.000
     - 3.715
     - 11.5
   * - Reset pipeline
     - 9
     - 3
     - 0.019
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.020
     - 0.1
   * - Shared within a sample channel
     - 115
     - 0
     - 0.000
     - 0.000
     - 0.056
     - 0.014
     - 0.024
     - 0.000
     - 0.095
     - 0.3
   * - Shared across the top
     - 2,348
     - 0
     - 0.000
     - 0.000
     - 4.264
     - 0.251
     - 0.122
     - 0.000
     - 4.638
     - 14.3
   * - Total
     - 51,370
     - 10,724
     - 7.744
     - 6.063
     - 7.886
     - 3.794
     - 2.200
     - 4.754
     - 32.440
     - 100.0

.. list-table:: Twenty largest consumers of ctp_top's own cells (release-mask, commit c7fb570)
   :header-rows: 1

   * - Rank
     - Consumer
     - Cells
     - mW
     - Share (%)
   * - 1
     - Sample SRAMs, macros
     - 4
     - 4.754
     - 14.7
   * - 2
     - Shared across the top, clock buffers and gates
     - 183
     - 4.264
     - 13.1
   * - 3
     - Cell map, clock buffers and gates
     - 2,032
     - 1.699
     - 5.2
   * - 4
     - ``u_record_merge.port_data`` registers
     - 252
     - 1.683
     - 5.2
   * - 5
     - ``u_ingest.u_port.pin_data`` registers
     - 128
     - 1.435
     - 4.4
   * - 6
     - Configuration registers, other buffers
     - 248
     - 1.256
     - 3.9
   * - 7
     - ``u_out_fifo.g_entry[*].value`` registers
     - 1,024
     - 1.049
     - 3.2
   * - 8
     - ``u_ingest.g_tile[*].u_feeder.win_data`` registers
     - 256
     - 0.732
     - 2.3
   * - 9
     - ``u_cfg_regs.error_count`` registers
     - 112
     - 0.721
     - 2.2
   * - 10
     - ``u_cell_map.g_bank[*].g_cell[*].value`` registers
     - 4,864
     - 0.706
     - 2.2
   * - 11
     - Sample SRAM wrappers, other buffers
     - 457
     - 0.694
     - 2.1
   * - 12
     - ``u_cfg_regs.g_tile_port[*].data_q`` registers
     - 192
     - 0.639
     - 2.0
   * - 13
     - ``u_ingest.u_port.accept_data`` registers
     - 128
     - 0.618
     - 1.9
   * - 14
     - ``u_ingest.g_tile[*].u_sram.read_data`` registers
     - 256
     - 0.604
     - 1.9
   * - 15
     - Configuration registers, combinational
     - 574
     - 0.555
     - 1.7
   * - 16
     - Sample port, other buffers
     - 398
     - 0.520
     - 1.6
   * - 17
     - ``u_record_merge.merged_data`` registers
     - 64
     - 0.459
     - 1.4
   * - 18
     - ``u_cell_map.g_ring_shadow[*].value`` registers
     - 144
     - 0.421
     - 1.3
   * - 19
     - ``u_out_fifo.answer_data`` registers
     - 64
     - 0.408
     - 1.3
   * - 20
     - Cell map, combinational
     - 2,758
     - 0.400
     - 1.2

.. list-table:: Clock gates of ctp_top by group, power in mW (release-mask, commit c7fb570)
   :header-rows: 1

   * - Gates
     - Count
     - Enable duty
     - Duty range
     - Registers
     - Clock buffers
     - Gate and buffers
     - Register clock pins
     - Register data
     - Total
   * - ``u_cell_map.g_bank[*].g_cell[*].u_gate``
     - 256
     - 0.001
     - 0.001
     - 4,864
     - 1621
     - 0.591
     - 0.026
     - 0.680
     - 1.297
   * - ``u_out_fifo.g_entry[*].u_gate``
     - 16
     - 0.012
     - 0.012
     - 1,024
     - 208
     - 0.072
     - 0.067
     - 0.982
     - 1.121
   * - ``u_cfg_regs.g_tile_port[*].u_gate``
     - 4
     - 0.065
     - 0.065
     - 272
     - 68
     - 0.042
     - 0.086
     - 0.826
     - 0.955
   * - ``u_ingest.g_tile[*].u_feeder.u_data_gate``
     - 4
     - 0.248
     - 0.248 to 0.249
     - 256
     - 52
     - 0.126
     - 0.338
     - 0.394
     - 0.858
   * - ``u_ingest.g_tile[*].u_sram.u_capture_gate``
     - 4
     - 0.199
     - 0.199 to 0.200
     - 256
     - 55
     - 0.154
     - 0.264
     - 0.340
     - 0.759
   * - ``u_ingest.u_port.u_data_gate``
     - 1
     - 0.231
     - 0.231
     - 128
     - 22
     - 0.061
     - 0.145
     - 0.473
     - 0.679
   * - ``u_ingest.u_unpacker.g_slot[*].u_gate``
     - 4
     - 0.061
     - 0.049 to 0.065
     - 1,024
     - 212
     - 0.181
     - 0.336
     - 0.017
     - 0.534
   * - ``u_cell_map.g_ring_shadow[*].u_gate``
     - 8
     - 0.003
     - 0.003
     - 144
     - 44
     - 0.020
     - 0.002
     - 0.418
     - 0.440
   * - ``u_cell_map_mask.g_shadow[*].u_gate``
     - 3
     - 0.003
     - 0.003
     - 128
     - 23
     - 0.008
     - 0.002
     - 0.379
     - 0.389
   * - ``u_cell_map.u_pair_shadow_gate``
     - 1
     - 0.003
     - 0.003
     - 20
     - 4
     - 0.002
     - 0.000
     - 0.059
     - 0.062
   * - ``u_cluster_net.u_stage1_gate``
     - 1
     - 0.001
     - 0.001
     - 723
     - 115
     - 0.005
     - 0.007
     - 0.009
     - 0.021
   * - ``u_cell_map.u_active_gate``
     - 1
     - 0.004
     - 0.004
     - 144
     - 24
     - 0.004
     - 0.004
     - 0.001
     - 0.009
   * - ``u_cell_map_mask.u_active_gate``
     - 1
     - 0.004
     - 0.004
     - 128
     - 19
     - 0.004
     - 0.004
     - 0.000
     - 0.009
   * - ``u_cluster_net.u_stage2_gate``
     - 1
     - 0.001
     - 0.001
     - 230
     - 40
     - 0.003
     - 0.002
     - 0.001
     - 0.006
   * - ``u_cell_map.g_pair_threshold[*].u_gate``
     - 2
     - 0.004
     - 0.003 to 0.004
     - 40
     - 16
     - 0.005
     - 0.001
     - 0.000
     - 0.006
   * - ``u_cluster_net.u_stage3_gate``
     - 1
     - 0.001
     - 0.001
     - 130
     - 29
     - 0.003
     - 0.001
     - 0.001
     - 0.004
   * - ``u_cluster_net.u_stage4_gate``
     - 1
     - 0.001
     - 0.001
     - 87
     - 16
     - 0.003
     - 0.001
     - 0.000
     - 0.004
   * - Total
     - 309
     -  
     -  
     - 9,598
     - 2,568
     - 1.285
     - 1.287
     - 4.581
     - 7.153

.. list-table:: Registers of ctp_top behind no gate, power in mW (release-mask, commit c7fb570)
   :header-rows: 1

   * - Bus
     - Registers
     - Q transitions per cycle
     - Register clock pins
     - Register data
     - Total
   * - ``u_record_merge.port_data``
     - 252
     - 0.023
     - 1.606
     - 0.077
     - 1.683
   * - ``u_ingest.u_port.pin_data``
     - 128
     - 0.492
     - 0.624
     - 0.811
     - 1.435
   * - ``u_cfg_regs.error_count``
     - 112
     - 0.000
     - 0.720
     - 0.001
     - 0.721
   * - ``u_record_merge.merged_data``
     - 64
     - 0.090
     - 0.395
     - 0.065
     - 0.459
   * - ``u_out_fifo.answer_data``
     - 64
     - 0.000
     - 0.401
     - 0.007
     - 0.408
   * - ``u_out_fifo.fit_data``
     - 64
     - 0.042
     - 0.352
     - 0.046
     - 0.398
   * - ``u_summary.sum_data``
     - 64
     - 0.000
     - 0.385
     - 0.000
     - 0.385
   * - ``u_ingest.g_tile[*].u_feeder.phase``
     - 36
     - 0.205
     - 0.176
     - 0.086
     - 0.262
   * - ``u_ingest.g_tile[*].u_feeder.current_cell``
     - 20
     - 0.022
     - 0.098
     - 0.008
     - 0.106
   * - ``u_ingest.g_tile[*].u_feeder.tag_cell``
     - 20
     - 0.022
     - 0.098
     - 0.006
     - 0.104
   * - ``u_ingest.u_timer.number``
     - 16
     - 0.000
     - 0.098
     - 0.004
     - 0.102
   * - ``u_cell_map.bank_count``
     - 16
     - 0.024
     - 0.087
     - 0.005
     - 0.092
   * - ``u_ingest.g_tile[*].u_feeder.reads``
     - 12
     - 0.133
     - 0.065
     - 0.025
     - 0.090
   * - ``u_ingest.u_port.pin_cell``
     - 7
     - 0.497
     - 0.034
     - 0.051
     - 0.085
   * - ``u_cell_map.snapshot_frame``
     - 15
     - 0.001
     - 0.075
     - 0.000
     - 0.075
   * - ``u_ingest.u_port.accept_cell``
     - 7
     - 0.497
     - 0.034
     - 0.037
     - 0.071
   * - 67 other buses
     - 229
     - 0.082
     - 1.209
     - 0.253
     - 1.462
   * - Total
     - 1,126
     - 0.100
     - 6.457
     - 1.482
     - 7.938

The same script on release 1.0's top (release-top-2) gives 31.00 mW for its
own cells, so the cell mask ECO added 1.44 mW to the top.

SRAM reads
~~~~~~~~~~

.. list-table:: Fits and iterations per engine (release-tile-2, commit c7fb570)
   :header-rows: 1

   * - Engine
     - Slots
     - Complete windows
     - Flagged
     - Iterations
     - Per complete fit
     - Per slot
     - One iteration
     - Two
     - Three
   * - ``g_engine[0]``
     - 52.0
     - 43.4
     - 8.6
     - 60.4
     - 1.392
     - 1.161
     - 27.8
     - 14.2
     - 1.4
   * - ``g_engine[1]``
     - 51.0
     - 43.0
     - 8.0
     - 69.0
     - 1.605
     - 1.353
     - 21.0
     - 18.0
     - 4.0
   * - ``g_engine[2]``
     - 51.0
     - 42.9
     - 8.1
     - 67.9
     - 1.583
     - 1.331
     - 22.8
     - 15.2
     - 4.9
   * - ``g_engine[3]``
     - 51.0
     - 43.0
     - 8.0
     - 65.0
     - 1.512
     - 1.275
     - 24.0
     - 16.0
     - 3.0
   * - Total
     - 205.0
     - 172.3
     - 32.7
     - 262.3
     - 1.522
     - 1.279
     - 95.5
     - 63.5
     - 13.3

.. list-table:: Coefficient SRAMs (release-tile-2, commit c7fb570)
   :header-rows: 1

   * - Macro
     - Accesses per cycle
     - Writes per cycle
     - Reads per cycle
     - Reads
     - Slots
     - Reads per slot
     - Reads used per slot
     - Timer (mW)
     - From access energy (mW)
   * - ``g_engine[0]``
     - 0.2949
     - 0.0617
     - 0.2332
     - 967
     - 52.0
     - 18.60
     - 18.58
     - 0.531
     - 1.772
   * - ``g_engine[1]``
     - 0.3280
     - 0.0617
     - 0.2662
     - 1,104
     - 51.0
     - 21.65
     - 21.65
     - 0.646
     - 1.959
   * - ``g_engine[2]``
     - 0.3236
     - 0.0617
     - 0.2619
     - 1,086
     - 51.0
     - 21.29
     - 21.29
     - 0.631
     - 1.935
   * - ``g_engine[3]``
     - 0.3126
     - 0.0617
     - 0.2508
     - 1,040
     - 51.0
     - 20.39
     - 20.39
     - 0.591
     - 1.872
   * - Total
     -  
     -  
     -  
     - 4,197
     - 205.0
     - 20.47
     - 20.47
     - 2.398
     - 7.537

.. list-table:: Sample SRAMs (release-mask, commit c7fb570)
   :header-rows: 1

   * - Macro
     - Accesses per cycle
     - Writes per cycle
     - Reads per cycle
     - Reads
     - Windows
     - Reads per window
     - Reads used per window
     - Timer (mW)
     - From access energy (mW)
   * - ``g_tile[0]``
     - 0.3232
     - 0.1235
     - 0.1997
     - 828
     - 205.0
     - 4.04
     - 4.00
     - 1.233
     - 2.662
   * - ``g_tile[1]``
     - 0.3210
     - 0.1220
     - 0.1990
     - 825
     - 205.0
     - 4.02
     - 4.00
     - 1.221
     - 2.643
   * - ``g_tile[2]``
     - 0.3068
     - 0.1080
     - 0.1987
     - 824
     - 205.0
     - 4.02
     - 4.00
     - 1.151
     - 2.508
   * - ``g_tile[3]``
     - 0.3068
     - 0.1080
     - 0.1987
     - 824
     - 205.0
     - 4.02
     - 4.00
     - 1.149
     - 2.508
   * - Total
     -  
     -  
     -  
     - 3,301
     - 820.0
     - 4.03
     - 4.00
     - 4.754
     - 10.320

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The clock takes most of the tile. Register clock pins (10.14 mW) and the
clock tree (5.27 mW) draw 68% of its 22.70 mW, against 2.46 mW of register
data and 2.13 mW of logic. The 1,657 registers behind no gate take 9.05 mW
of the 10.14 mW of clock pin power, although their outputs change in 6% of
the cycles on average. Most of them are the multipliers' partial and product
registers (864 registers, 5.27 mW, nearly a quarter of the tile) and the bin
decision's ``stage1_magnitude`` (136 registers, 0.87 mW). They are loaded in
every cycle, whereas the coefficient reads that feed the multipliers run in a
quarter of the cycles (the sum gate's duty of 0.253) and the decision that
reads ``stage1_magnitude`` is taken once in about 67 cycles. The gates that
the tile has open rarely (0.012 for the window and result gates), and their
registers draw 0.66 mW in data against 0.16 mW at the clock pins.

The engines take 1.52 iterations per complete fit on this workload (55% of
the fits one, 37% two and 8% three), and 1.28 per slot with the 33 flagged
fits of the first frame, which read nothing. The coefficient SRAMs read 20.5
words per slot, exactly the 16 words of each iteration that ran, against the
48 that a slot is planned for. No coefficient read is wasted, so fewer reads
can only come from fewer iterations. The sample SRAMs read 4.03 words per
window against the four that a window uses (21 reads of 3,301 more than four
per window, which were not traced). If the access estimate holds, the coefficient SRAMs draw about as much as the
multipliers, and the sample SRAMs are the largest unit of the top.

The top's own power is spread more evenly. Clock pins and the clock tree
draw 48% of its 32.44 mW. Of the tree, the trunk that also reaches the tiles'
clock pins takes 4.26 mW, and the cell map's tree 1.70 mW although its 256
gates open in 0.1% of the cycles, because the gates sit beside their 19
registers and the tree up to them runs in every cycle. The 1,126 registers
behind no gate draw 7.94 mW. The record merge's ``port_data`` (252
registers, 1.68 mW) takes the tiles' rec_data in every cycle but changes in
2% of them, and the error counters, the summary and the FIFO's output
registers (0.72, 0.39 and 0.81 mW) hardly change at all. The register data
of the top (6.06 mW) lies mostly on gated registers (4.58 mW). The map's
energy registers, the FIFO entries and the threshold and mask shadows keep
their clocks still, but their D pins sit on shared write buses that toggle
with every record or configuration word. The tile configuration ports (0.96
mW) and the buffers of the configuration buses (1.26 mW) switch only with
configuration words, nearly all of them the coefficient load at the start
of the workload, which a running chip does not repeat.


Release 2.0
-----------

Release 2.0 keeps the function, the testbench and the workload of release
1.1 and gates the registers that hold between loads, as the *ulexite-ctp
specification* plans in its section Workload power. Each change was measured
on its own before the next, with the power check of the sign-off command
(``signoff run ... --only power``) on the final layout that the flow builds
from it. The flow reaches that layout in about a minute for the tile and
three for the top, so the layout was taken to the end rather than judged at
placement, where the clock tree, a quarter of the power, does not exist yet.
Runs tile-power-N and top-power-N were made on the tile's and the top's
working branches, whose commits are named.

Tile
~~~~

.. list-table:: ctp_tile, workload power at typ_1p20V_25C, mW
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Total
     - Clock tree
     - Registers
     - Logic
     - Setup at slow (ns)
     - Hold at fast (ns)
   * - tile-power-0
     - d4b1c40
     - release 1.1's RTL with the cell mask folded in
     - 22.70
     - 5.27
     - 12.60
     - 2.44
     - +0.220
     - +0.103
   * - tile-power-1
     - 18f06f3
     - T1, the multiplier stages on valid_pipe[1] and valid_pipe[2]
     - 18.59
     - 4.44
     - 9.34
     - 2.41
     - +0.344
     - +0.093
   * - tile-power-2
     - c80c8f5
     - T2, the bin decision stages on their stage valids
     - 17.03
     - 4.04
     - 8.24
     - 2.36
     - +0.240
     - +0.109
   * - tile-power-3
     - 9304022
     - T3, window select, staged tag, fit control counters and fit result
     - 15.15
     - 3.61
     - 6.74
     - 2.40
     - +0.331
     - +0.084
   * - tile-power-4
     - 32d0864
     - T4, rec_data and the answer registers
     - 14.72
     - 3.63
     - 6.33
     - 2.36
     - +0.221
     - +0.095
   * - tile-power-5
     - 1f33f34
     - T4, the window and configuration port fields on their pins' valids
     - 13.60
     - 3.13
     - 5.72
     - 2.35
     - +0.315
     - +0.099
   * - tile_r2a
     - f16db4a
     - the tree's slew aim of 0.15 ns at the register clock pins
     - 13.17
     - 2.73
     - 5.69
     - 2.35
     - +0.258
     - +0.094
   * - tile_r2b
     - f0235eb
     - 281 spare cells with 92 ties
     - 12.93
     - 2.48
     - 5.70
     - 2.35
     - +0.287
     - +0.104

The coefficient SRAMs stay at 2.40 mW in every row, because every read is
used. The slew aim was chosen on release 1.1's tile before the gating (runs
exp_base, exp_slew15 and exp_slew): the kit's aim of 0.084 ns gave 956 tree cells and 5.27 mW,
an aim of 0.15 ns 798 cells and 4.30 mW with 1.30 ns of latency and 95 ps of
clock slew at typ, and an aim of 0.20 ns 863 cells and 4.10 mW but 1.64 ns
of latency, which the top's tree would have to match with delay of its own.
A tree without the 16x buffer (run exp_buf) saved nothing and took 1,131
cells. The spares move the placement a little, and the tile's power moved
with it by 0.24 mW. The gating raised the tile's clock latency at slow from
1.21 to about 1.45 ns, because the tree now balances its registers through
the gates.

Top
~~~

The top's own power is the power check's figure with --only, which leaves the
tiles at 0, because a tile counts at the top only through a whole run of its
own that passed.

.. list-table:: ctp_top's own cells, workload power at typ_1p20V_25C, mW
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Total
     - Clock tree
     - Registers
     - Logic
     - SRAM
   * - top-power-0
     - d4b1c40
     - release 1.1's RTL with the cell mask folded in
     - 31.77
     - 8.06
     - 13.74
     - 5.23
     - 4.75
   * - top-power-1
     - d346c71
     - the configuration decoder reads the pin word as 0 outside
       configuration cycles
     - 29.48
     - 9.13
     - 12.09
     - 3.49
     - 4.77
   * - top-power-2
     - 35bf71c
     - P2, each tile's record port register on its own rec_valid and the
       merged record on any port valid
     - 26.09
     - 7.77
     - 10.28
     - 3.29
     - 4.74
   * - top-power-3
     - c5d027f
     - each sample SRAM's data inputs held at 0 outside its own writes
     - 24.61
     - 7.47
     - 10.26
     - 3.29
     - 3.60
   * - top-power-4
     - ce5b963
     - P1, the sample port's pin registers on smp_valid
     - 22.49
     - 7.22
     - 8.98
     - 2.70
     - 3.60
   * - top-power-5
     - d0b3342
     - P3, answer_data, fit_data and sum_data
     - 21.12
     - 6.65
     - 7.94
     - 2.92
     - 3.60
   * - top-power-6
     - 2d6596d
     - P3, one gate for each error counter
     - 19.85
     - 6.25
     - 7.20
     - 2.79
     - 3.60
   * - top-power-7
     - 15f04f0
     - P4, the feeders' window, tag, frame and read index registers
     - 19.82
     - 6.80
     - 6.42
     - 2.98
     - 3.62
   * - top-power-8
     - b978709
     - the cell map's 256 entry gates below 16 gates, one for each bank and
       ring
     - 17.62
     - 4.89
     - 6.46
     - 2.68
     - 3.60
   * - top-power-9
     - 528f7e3
     - the FIFO entries take the answer only in its push cycle
     - 16.44
     - 4.41
     - 5.77
     - 2.66
     - 3.60

Builds of the top differ by up to about 1 mW in the clock tree, so a change
smaller than that, such as top-power-7, shows little in its own row.

Release 2.0 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off runs of release 2.0's layouts, signoff-r2-tile and
signoff-r2-top (both SIGNOFF PASS, goals included), give 13.04 mW for the tile
and 69.50 mW for the top with each tile at its own run's figure, against
goals of 19.3 and 104.7 mW. The tables come from ``make power-breakdown`` on
those runs and on release-tile-2 and release-mask.

.. list-table:: Workload power by class, mW
   :header-rows: 1

   * - Class
     - Tile, release 1.1
     - Tile, release 2.0
     - Top's own cells, release 1.1
     - Top's own cells, release 2.0
   * - Register clock pins
     - 10.14
     - 3.14
     - 7.74
     - 2.87
   * - Register data
     - 2.46
     - 2.57
     - 6.06
     - 2.93
   * - Clock buffers and gates
     - 5.27
     - 2.57
     - 7.89
     - 5.34
   * - Other buffers
     - 0.31
     - 0.27
     - 3.79
     - 1.73
   * - Combinational
     - 2.13
     - 2.09
     - 2.20
     - 0.89
   * - SRAM
     - 2.40
     - 2.40
     - 4.75
     - 3.60
   * - Total
     - 22.70
     - 13.04
     - 32.44
     - 17.35

The top draws 17.35 + 4 x 13.04 = 69.50 mW. Of the tile's 4,782 registers
only 52 now take every clock edge. The multipliers, which were a third of the
tile, draw 3.57 mW, of which 1.10 mW is their logic and 1.94 mW their
registers, and the coefficient SRAMs (2.40 mW) are the largest single part
left. At the top, the trunk of the clock tree that also reaches the tiles'
clock pins (3.24 mW) is the largest part after the sample SRAMs (3.60 mW),
and the cell map, whose 256 entry gates now sit below 16 bank and ring
gates, fell from 2.88 to 1.34 mW.

The top's tree
~~~~~~~~~~~~~~

``make top-clock-tree`` on release 2.0's routed top reads the tree at slow:
the tiles' clk pins at 0.88 to 0.90 ns (depth 5), the top's 10,724 registers
at 2.64 to 3.00 ns (depth 15 to 19) and the sample SRAMs at 2.69 to 2.76 ns.
The sign-off gives a latency of 2.64 ns and a skew of 0.34 ns at slow,
against 2.03 and 0.40 ns in release 1.1. The top balances its registers
against the tiles' clock pins plus the tiles' own insertion delay, which the
gates raised from 1.21 to 1.63 ns at the tile's port registers, so the top's
latency rose with it and cannot fall below about 2.5 ns without a shorter
tile tree. The skew fell because most branches now pass through gates at
similar depths.

Tried, and not kept
~~~~~~~~~~~~~~~~~~~

* A slew aim of 0.15 ns in the top's tree (run top_exp_slew15 against
  top_exp_base, on the gated RTL) saved 1.3 mW of the top's own power (19.41
  to 18.09 mW) and 543 tree cells, but raised the skew from 0.39 to 0.52 ns
  and the port skew from 0.19 to 0.31 ns, and left a repair buffer over its
  capacitance limit. With the goal met by 35 mW, the lower skew was kept.
* A tile tree without the 16x buffer (run exp_buf) saved nothing.
* Skipping the sample SRAM reads of incomplete windows would save about
  0.3 mW but changes the tile's window protocol, and the timer's frame count
  and the map's snapshot registers (about 0.3 mW) stay ungated. Neither was
  needed for the goals.

Not measured
~~~~~~~~~~~~

The activity comes from the sign-off's simulation without cell delays, so
glitch power is left out. The bench drives random bits on the sample bus
between words, which overstates the sample port. The estimate of the SRAMs
from their access counts, under Release 1.1 above, was not repeated.


Release 3.0
-----------

Release 3.0 runs release 2.1's function at 166.7 MHz (6.000 ns) with the
same testbench and workload, 4,146 cycles, now at 6.000 ns each. The sign-off
runs of the layouts of run r30-e (*Closure at 6.000 ns*) give 14.90 mW for
the tile and 78.89 mW for the top, 19.30 mW of it the top's own cells and
4 x 14.90 mW the tiles. The goals are 19.3 and 104.7 mW. The plan's estimate,
release 2.0 scaled by the clock, was 14.5 and 77.2 mW.

The tables come from ``make power-breakdown`` on those runs
(/var/cache/ulexite-r30/build/signoff, commit 114ea9b, 23 s and 46 s), and
release 2.0's from the same script on signoff-r2-tile and signoff-r2-top.
Release 2.1's tile is release 2.0's, and its top drew 69.52 mW against 69.50.
Where nothing but the clock changed, a figure grows by 6.666 / 6.000 =
1.111.

.. list-table:: Workload power by class, release 2.0 at 150 MHz and release 3.0 at 166.7 MHz, mW
   :header-rows: 1

   * - Class
     - Tile, 2.0
     - Tile, 3.0
     - Ratio
     - Top's own cells, 2.0
     - Top's own cells, 3.0
     - Ratio
   * - Register clock pins
     - 3.138
     - 3.489
     - 1.112
     - 2.867
     - 3.191
     - 1.113
   * - Register data
     - 2.566
     - 2.834
     - 1.104
     - 2.926
     - 3.286
     - 1.123
   * - Clock buffers and gates
     - 2.573
     - 3.293
     - 1.280
     - 5.339
     - 5.753
     - 1.078
   * - Other buffers
     - 0.273
     - 0.272
     - 0.996
     - 1.733
     - 2.021
     - 1.166
   * - Combinational
     - 2.088
     - 2.346
     - 1.124
     - 0.887
     - 1.052
     - 1.186
   * - SRAM
     - 2.398
     - 2.663
     - 1.111
     - 3.602
     - 3.996
     - 1.109
   * - Total
     - 13.037
     - 14.898
     - 1.143
     - 17.353
     - 19.297
     - 1.112

.. list-table:: ctp_tile by unit, workload power in mW
   :header-rows: 1

   * - Unit
     - Release 2.0, 150 MHz
     - Release 3.0, 166.7 MHz
     - Ratio
     - Clock buffers and gates, 2.0 and 3.0
   * - Multipliers
     - 3.568
     - 4.006
     - 1.123
     - 0.458, 0.557
   * - Dot product accumulators
     - 1.688
     - 1.864
     - 1.104
     - 0.334, 0.358
   * - Bin decision
     - 0.438
     - 0.499
     - 1.139
     - 0.040, 0.059
   * - Fit control
     - 0.554
     - 0.618
     - 1.116
     - 0.102, 0.111
   * - Window buffer
     - 1.173
     - 1.368
     - 1.166
     - 0.206, 0.307
   * - Divider
     - 0.313
     - 0.336
     - 1.073
     - 0.092, 0.090
   * - Fit result
     - 0.502
     - 0.559
     - 1.114
     - 0.079, 0.092
   * - Coefficient SRAM
     - 2.398
     - 2.663
     - 1.111
     - 0.000, 0.000
   * - SRAM wrapper
     - 0.710
     - 0.808
     - 1.138
     - 0.171, 0.249
   * - Port and merge registers
     - 0.423
     - 0.528
     - 1.248
     - 0.062, 0.123
   * - Shared within an engine
     - 0.311
     - 0.294
     - 0.945
     - 0.151, 0.105
   * - Shared across the tile
     - 0.958
     - 1.357
     - 1.416
     - 0.879, 1.242
   * - Total
     - 13.037
     - 14.898
     - 1.143
     - 2.573, 3.293

.. list-table:: ctp_top's own cells by unit, workload power in mW
   :header-rows: 1

   * - Unit
     - Release 2.0, 150 MHz
     - Release 3.0, 166.7 MHz
     - Ratio
     - Clock buffers and gates, 2.0 and 3.0
   * - Sample port
     - 2.018
     - 2.312
     - 1.146
     - 0.362, 0.326
   * - Unpacker
     - 0.879
     - 1.050
     - 1.195
     - 0.255, 0.344
   * - Sample SRAMs
     - 3.602
     - 3.996
     - 1.109
     - 0.000, 0.000
   * - Sample SRAM wrappers
     - 1.614
     - 1.881
     - 1.165
     - 0.186, 0.312
   * - Feeders
     - 2.131
     - 2.328
     - 1.092
     - 0.457, 0.437
   * - Timer
     - 0.206
     - 0.215
     - 1.044
     - 0.012, 0.000
   * - Cell mask
     - 0.036
     - 0.044
     - 1.222
     - 0.017, 0.019
   * - Cell map
     - 1.339
     - 1.543
     - 1.152
     - 0.304, 0.383
   * - Cluster network
     - 0.118
     - 0.085
     - 0.720
     - 0.046, 0.018
   * - Summary
     - 0.017
     - 0.013
     - 0.765
     - 0.008, 0.003
   * - Output FIFO
     - 1.092
     - 1.342
     - 1.229
     - 0.205, 0.319
   * - Record merge
     - 0.493
     - 0.556
     - 1.128
     - 0.091, 0.092
   * - Configuration registers
     - 0.363
     - 0.390
     - 1.074
     - 0.137, 0.114
   * - Reset pipeline
     - 0.020
     - 0.035
     - 1.750
     - 0.000, 0.013
   * - Shared within a sample channel
     - 0.064
     - 0.059
     - 0.922
     - 0.018, 0.017
   * - Shared across the top
     - 3.362
     - 3.449
     - 1.026
     - 3.241, 3.355
   * - Total
     - 17.353
     - 19.297
     - 1.112
     - 5.339, 5.753

The tile grew by 14.3%, 3.2 points more than the clock. Its clock tree
accounts for all of the excess: it grew by 28% (2.573 to 3.293 mW), while
the register classes, the logic and the coefficient SRAMs grew by 10.4 to
12.4%. The tree was built again at 6.000 ns. Its ungated trunk has one level
more before the first gates and larger buffers (22 sg13g2_buf_16 and 266
sg13g2_buf_8 in the whole tree, against 9 and 186), and that trunk runs in
every cycle, so the part shared across the tile rose from 0.879 to 1.242 mW.
The four SRAM clock buffers and their wires draw 0.10 mW, which the SRAM
wrapper's row holds. Section Clock trees of *Closure at 6.000 ns* gives the
tree's cells and levels.

The top's own cells grew by 11.2%, as the clock did. Its trunk grew by 3.5%
only, but its other buffers grew by 17%, most of it in the sample port
(0.469 to 0.676 mW), and the gated branches of the output FIFO and the
unpacker by 56% and 35%. The top's four SRAM clock buffers draw 0.16 mW,
in the sample SRAM wrappers' row.

The whole top grew by 13.5%, since four tiles of 14.90 mW make up 76% of it.
The tile keeps 23% of its goal in hand and the top 25%. The method and what
it leaves out are those of section Release 1.1, and the estimate of the
SRAMs from their access counts was not repeated.


Release 4.0
-----------

Release 4.0 signs off the full block again and adds the two-engine
derivative, both on the same testbench workload of 4,146 cycles at 6.000 ns.
The tables come from ``make power-breakdown`` on the sign-off runs
signoff-r40-tile, signoff-r40-top, signoff-r40-e2-tile and
signoff-r40-e2-top (build/power/NAME.txt). The full block draws 14.97 mW per
tile and 78.69 mW in all (release 3.0: 14.90 and 78.89 mW); the derivative
8.22 and 47.17 mW against its limits of 9.0 and 56.0 mW.

.. list-table:: Workload power of the tiles by unit, mW, summed over the engines
   :header-rows: 1

   * - Unit
     - ctp_tile (4 engines)
     - ctp_e2_tile (2 engines)
   * - Multipliers
     - 4.005
     - 2.346
   * - Dot product accumulators
     - 1.864
     - 1.106
   * - Bin decision
     - 0.499
     - 0.297
   * - Fit control
     - 0.618
     - 0.323
   * - Window buffer
     - 1.368
     - 0.516
   * - Divider
     - 0.336
     - 0.175
   * - Fit result
     - 0.559
     - 0.305
   * - Coefficient SRAMs
     - 2.663
     - 1.545
   * - SRAM wrappers
     - 0.864
     - 0.460
   * - Port and merge registers
     - 0.528
     - 0.307
   * - Shared within an engine
     - 0.294
     - 0.199
   * - Shared across the tile (clock root and gates)
     - 1.369
     - 0.642
   * - Total
     - 14.966
     - 8.221

.. list-table:: Workload power of the tops' own cells by unit, mW
   :header-rows: 1

   * - Unit
     - ctp_top
     - ctp_e2_top
   * - Sample port
     - 2.326
     - 2.012
   * - Unpacker
     - 0.907
     - 0.697
   * - Sample SRAMs
     - 3.997
     - 2.401
   * - Sample SRAM wrappers
     - 1.721
     - 1.535
   * - Feeders
     - 2.275
     - 1.527
   * - Cell map with its mask
     - 1.584
     - 1.215
   * - Output FIFO
     - 1.196
     - 0.844
   * - Record merge
     - 0.571
     - 0.354
   * - Configuration registers
     - 0.385
     - 0.236
   * - Timer, cluster network, summary, reset
     - 0.380
     - 0.343
   * - Shared (clock root and gates)
     - 3.488
     - 3.124
   * - Total
     - 18.828
     - 14.287

The derivative's engines draw a little more each than the full block's
(1.17 against 1.00 mW for the multipliers of one engine), and its tile keeps
about half of the full tile's shared clock root. At the top the sample SRAMs
are read for half as many windows per cycle, and the feeders, output FIFO
and record merge carry half the windows and records. The sign-off's power
has no glitch power, as in earlier releases.
