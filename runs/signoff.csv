name,figure,value
ctp_e2_tile,bench_fits_per_kcycle,125
ctp_e2_tile,bench_summary_latency_cycles,5
ctp_e2_tile,cell_area_um2,285850
ctp_e2_tile,core_area_um2,587575
ctp_e2_tile,die_area_um2,600973
ctp_e2_tile,excepted_endpoints,0
ctp_e2_tile,exceptions,2
ctp_e2_tile,hold_slack_ns,0.077679
ctp_e2_tile,period_ns,6
ctp_e2_tile,power_mw,8.22076
ctp_e2_tile,setup_slack_ns,0.347754
ctp_e2_tile,synth_cells,13051
ctp_e2_tile,timed_endpoints,10398
ctp_e2_tile,wire_length_um,699795
ctp_e2_top,bench_fits_per_kcycle,125
ctp_e2_top,bench_summary_latency_cycles,5
ctp_e2_top,cell_area_um2,1.07648e+06
ctp_e2_top,core_area_um2,2.10464e+06
ctp_e2_top,die_area_um2,4.61019e+06
ctp_e2_top,excepted_endpoints,0
ctp_e2_top,exceptions,2
ctp_e2_top,hold_slack_ns,0.097789
ctp_e2_top,period_ns,6
ctp_e2_top,power_mw,47.1698
ctp_e2_top,setup_slack_ns,0.170388
ctp_e2_top,synth_cells,36857
ctp_e2_top,timed_endpoints,44192
ctp_e2_top,wire_length_um,3.87444e+06
ctp_tile,bench_fits_per_kcycle,250
ctp_tile,bench_summary_latency_cycles,5
ctp_tile,cell_area_um2,552305
ctp_tile,core_area_um2,1.07971e+06
ctp_tile,die_area_um2,1.09758e+06
ctp_tile,excepted_endpoints,0
ctp_tile,exceptions,2
ctp_tile,hold_slack_ns,0.104715
ctp_tile,period_ns,6
ctp_tile,power_mw,14.9661
ctp_tile,setup_slack_ns,0.374892
ctp_tile,synth_cells,25785
ctp_tile,timed_endpoints,19650
ctp_tile,wire_length_um,1.44774e+06
ctp_top,bench_fits_per_kcycle,250
ctp_top,bench_summary_latency_cycles,5
ctp_top,cell_area_um2,1.09835e+06
ctp_top,core_area_um2,2.26185e+06
ctp_top,die_area_um2,6.78149e+06
ctp_top,excepted_endpoints,0
ctp_top,exceptions,2
ctp_top,hold_slack_ns,0.097277
ctp_top,period_ns,6
ctp_top,power_mw,78.6928
ctp_top,setup_slack_ns,0.151792
ctp_top,synth_cells,38306
ctp_top,timed_endpoints,45236
ctp_top,wire_length_um,4.00808e+06
