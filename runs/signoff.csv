name,figure,value
ctp_e2_tile,bench_fits_per_kcycle,125
ctp_e2_tile,bench_summary_latency_cycles,5
ctp_e2_tile,cell_area_um2,295172
ctp_e2_tile,core_area_um2,587575
ctp_e2_tile,die_area_um2,600973
ctp_e2_tile,excepted_endpoints,0
ctp_e2_tile,exceptions,2
ctp_e2_tile,hold_slack_ns,0.098752
ctp_e2_tile,period_ns,6
ctp_e2_tile,power_mw,8.40284
ctp_e2_tile,setup_slack_ns,0.437019
ctp_e2_tile,synth_cells,13566
ctp_e2_tile,timed_endpoints,10774
ctp_e2_tile,wire_length_um,753146
ctp_e2_top,bench_fits_per_kcycle,125
ctp_e2_top,bench_summary_latency_cycles,5
ctp_e2_top,cell_area_um2,1.07507e+06
ctp_e2_top,core_area_um2,2.10464e+06
ctp_e2_top,die_area_um2,4.61019e+06
ctp_e2_top,excepted_endpoints,0
ctp_e2_top,exceptions,2
ctp_e2_top,hold_slack_ns,0.10013
ctp_e2_top,period_ns,6
ctp_e2_top,power_mw,48.2997
ctp_e2_top,setup_slack_ns,0.061769
ctp_e2_top,synth_cells,37587
ctp_e2_top,timed_endpoints,44854
ctp_e2_top,wire_length_um,3.85814e+06
ctp_tile,bench_fits_per_kcycle,250
ctp_tile,bench_summary_latency_cycles,5
ctp_tile,cell_area_um2,560597
ctp_tile,core_area_um2,1.09758e+06
ctp_tile,die_area_um2,1.11559e+06
ctp_tile,excepted_endpoints,0
ctp_tile,exceptions,2
ctp_tile,hold_slack_ns,0.092102
ctp_tile,period_ns,6
ctp_tile,power_mw,14.6429
ctp_tile,setup_slack_ns,0.066851
ctp_tile,synth_cells,26634
ctp_tile,timed_endpoints,20252
ctp_tile,wire_length_um,1.51246e+06
ctp_top,bench_fits_per_kcycle,250
ctp_top,bench_summary_latency_cycles,5
ctp_top,cell_area_um2,1.10353e+06
ctp_top,core_area_um2,2.2584e+06
ctp_top,die_area_um2,6.85096e+06
ctp_top,excepted_endpoints,0
ctp_top,exceptions,2
ctp_top,hold_slack_ns,0.098102
ctp_top,period_ns,6
ctp_top,power_mw,77.2878
ctp_top,setup_slack_ns,0.095144
ctp_top,synth_cells,38805
ctp_top,timed_endpoints,45898
ctp_top,wire_length_um,4.16978e+06
