Hand-off SDC files that load alone
==================================

The committed constraints of both levels source the sign-off command's
SDC procedures (``source /opt/signoff/sdc.tcl``) and take the reference of every port budget
from ``at_mean_arrival clk``. Before the clock tree sdc.tcl gives
``-clock clk``. On the built tree it propagates the clock and adds ``-reference_pin`` with the
register clock pin nearest the mean clock arrival. ``make handoff`` copied
these files unchanged, so they did not load in a timer without sdc.tcl.

``make handoff-sdc`` now writes one hand-off SDC per level and mode into
``build/handoff_sdc/`` (``scripts/handoff_sdc`` with
``scripts/handoff_sdc.tcl``), and ``make handoff`` copies those instead of
constraints/. The generator reads the final netlist, the kit's views, the
tile's views at the top and the SPEF files of the sign-off run, sets
``clock_tree_built``, reads the committed SDC and asks sdc.tcl for the
reference. It then writes the committed text with the source line of sdc.tcl
dropped, ``set_propagated_clock [all_clocks]`` added, and the budgets against
``-clock clk -reference_pin [get_pins {PIN}]``. Each file states in its first
lines that it is generated and by which script.

Reference pin
-------------

The sign-off loads one corner per session, and its sdc.tcl picked a different
pin at each corner (the effective SDC of each run, the same in both modes).
The generator's one-corner sessions in openroad pick the same pins and give
the sign-off's worst slacks within 0.001 ps.

.. list-table::
   :header-rows: 1

   * - Session
     - ctp_tile (signoff-6)
     - ctp_top (signoff-top-3)
   * - slow_1p08V_125C alone
     - g_engine[2].u_engine.u_dot_product.g_lane[1].u_multiplier.partial_high[21]$_DFF_P_/CLK
     - u_cell_map.g_bank[1].g_cell[10].value[4]$_DFF_P_/CLK
   * - typ_1p20V_25C alone
     - g_engine[2].u_engine.u_window.sample[0]$_DFF_P_/CLK
     - u_ingest.g_tile[2].u_feeder.tag_complete$_DFFE_PP_/CLK
   * - fast_1p32V_m40C alone
     - win_samples_q[19]$_DFF_P_/CLK
     - u_cell_map.ring_active[9]$_SDFF_PP1_/CLK
   * - all three corners (written)
     - g_engine[1].u_engine.u_dot_product.first_pipe[0]$_SDFF_PP0_/CLK
     - u_out_fifo.answer_data[43]$_DFFE_PP_/CLK

One file per mode can hold only one pin, so the generator loads the three
corners in one session as well. There sdc.tcl takes the pin whose arrival
is nearest the mean at every corner, and that pin is written. Its arrival is
within 0.56 ps of the mean at every corner for the tile and within 0.50 ps
for the top, so the port budgets move by less than 1 ps against the
sign-off.

Two pitfalls showed on the way. A first session in ``sta``, without the
database, picked other pins at the top (u_cell_map.ring_active[84]$_SDFF_PP1_/CLK
at slow), because sdc.tcl leaves out macros only where the database marks
them as blocks, and without it the SRAMs and the tile instances counted as
registers. The generator therefore runs in openroad with the abstracts read,
as the sign-off does. A trial copy of the top's func SDC without
``set_propagated_clock``, run through the check, moved the figures at slow by
+74.98 ps (setup) and -82.66 ps (hold), because sdc.tcl had propagated the
clock as a side effect.

Check
-----

``make handoff-sdc-check`` builds the hand-off and times each level, mode
and corner in a fresh ``sta`` session. The session reads only the hand-off
folder (netlist, SPEF, SDC and, at the top, the tile's Liberty) and the kit's
views. It refuses ``source`` while the SDC is read, and fails on any warning
or error, on any procedure or namespace that the SDC defines, and on a
worst slack more than 5 ps from the sign-off report's
``setup_slack_MODE_CORNER_ns`` or ``hold_slack_MODE_CORNER_ns``. All 12
sessions passed:

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup, sign-off / fresh (ns)
     - Hold, sign-off / fresh (ns)
     - Difference (ps)
   * - ctp_tile func slow
     - 0.220481 / 0.220481
     - 0.342276 / 0.342259
     - +0.00, -0.02
   * - ctp_tile func typ
     - 1.694499 / 1.695097
     - 0.196795 / 0.196254
     - +0.60, -0.54
   * - ctp_tile func fast
     - 1.991963 / 1.992319
     - 0.103380 / 0.103380
     - +0.36, 0.00
   * - ctp_tile shift slow
     - 22.498899 / 22.498917
     - 0.342276 / 0.342259
     - +0.02, -0.02
   * - ctp_tile shift typ
     - 23.028500 / 23.029099
     - 0.196795 / 0.196254
     - +0.60, -0.54
   * - ctp_tile shift fast
     - 23.325967 / 23.326323
     - 0.103389 / 0.103389
     - +0.36, 0.00
   * - ctp_top func slow
     - 0.320574 / 0.320574
     - 0.284067 / 0.284067
     - 0.00, 0.00
   * - ctp_top func typ
     - 1.902291 / 1.902341
     - 0.166035 / 0.165991
     - +0.05, -0.04
   * - ctp_top func fast
     - 2.534969 / 2.534449
     - 0.082648 / 0.083118
     - -0.52, +0.47
   * - ctp_top shift slow
     - 20.754314 / 20.754801
     - 0.284098 / 0.284098
     - +0.49, 0.00
   * - ctp_top shift typ
     - 21.936289 / 21.936340
     - 0.166035 / 0.165991
     - +0.05, -0.04
   * - ctp_top shift fast
     - 22.568969 / 22.568449
     - 0.082648 / 0.083118
     - -0.52, +0.47

``make handoff-sdc-cases`` shows the check failing twice on the tile's func
mode, as it must. The committed SDC, which still sources sdc.tcl, is
refused before any timing. A hand-off SDC whose reference is a register that
sees clk 80 ps after the mean at fast misses the sign-off by far:

.. code-block:: text

   handoff_sdc_check: ctp_tile func slow_1p08V_125C: FAIL, ctp_tile_func.sdc does not load: Error: ctp_tile_func.sdc, 3 sources /opt/signoff/sdc.tcl, which is not in the hand-off
   handoff_sdc_check: ctp_tile func fast_1p32V_m40C setup: sign-off 1.991963 ns, fresh 1.907830 ns, difference -84.13 ps, FAIL
   handoff_sdc_check: ctp_tile func fast_1p32V_m40C hold: sign-off 0.103380 ns, fresh 0.095613 ns, difference -7.77 ps, FAIL

At 4 threads ``make handoff-sdc`` took 3 min 31 s for the four files (16
openroad sessions of 7 to 31 s), and 4 min 53 s in a second run beside other
jobs (load average near 10). ``make handoff-sdc-check`` took 2 min 0 s with
the hand-off copy (sessions of 6 to 7 s for the tile and 10 to 16 s for the
top), and ``make handoff-sdc-cases`` 14 s. Both runs resolved the same pins
and gave the same figures. These runs wrote to
build/handoff_sdc_work/ (``HANDOFF_SDC`` and ``HANDOFF`` set on the command
line), and build/handoff was not rebuilt. The files were not loaded in any
timer other than OpenSTA, and ``make signoff``, which now runs both targets,
was not run.
