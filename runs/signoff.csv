name,figure,value
ctp_tile,bench_fits_per_kcycle,250
ctp_tile,bench_summary_latency_cycles,5
ctp_tile,cell_area_um2,552058
ctp_tile,core_area_um2,1.07971e+06
ctp_tile,die_area_um2,1.09758e+06
ctp_tile,excepted_endpoints,0
ctp_tile,exceptions,2
ctp_tile,hold_slack_ns,0.104581
ctp_tile,period_ns,6
ctp_tile,power_mw,14.8981
ctp_tile,setup_slack_ns,0.380188
ctp_tile,synth_cells,25785
ctp_tile,timed_endpoints,19650
ctp_tile,wire_length_um,1.44703e+06
ctp_top,bench_fits_per_kcycle,250
ctp_top,bench_summary_latency_cycles,5
ctp_top,cell_area_um2,1.10389e+06
ctp_top,core_area_um2,2.26185e+06
ctp_top,die_area_um2,6.78149e+06
ctp_top,excepted_endpoints,0
ctp_top,exceptions,2
ctp_top,hold_slack_ns,0.103579
ctp_top,period_ns,6
ctp_top,power_mw,78.8898
ctp_top,setup_slack_ns,0.134492
ctp_top,synth_cells,38306
ctp_top,timed_endpoints,45236
ctp_top,wire_length_um,4.00681e+06
