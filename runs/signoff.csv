name,figure,value
ctp_tile,bench_fits_per_kcycle,250
ctp_tile,bench_summary_latency_cycles,5
ctp_tile,cell_area_um2,549761
ctp_tile,core_area_um2,1.07971e+06
ctp_tile,die_area_um2,1.09758e+06
ctp_tile,excepted_endpoints,0
ctp_tile,exceptions,2
ctp_tile,hold_slack_ns,0.090947
ctp_tile,period_ns,6.666
ctp_tile,power_mw,13.037
ctp_tile,setup_slack_ns,0.339723
ctp_tile,synth_cells,26185
ctp_tile,timed_endpoints,19650
ctp_tile,wire_length_um,1.46599e+06
ctp_top,bench_fits_per_kcycle,250
ctp_top,bench_summary_latency_cycles,5
ctp_top,cell_area_um2,1.08742e+06
ctp_top,core_area_um2,2.26185e+06
ctp_top,die_area_um2,6.78149e+06
ctp_top,excepted_endpoints,0
ctp_top,exceptions,2
ctp_top,hold_slack_ns,0.081958
ctp_top,period_ns,6.666
ctp_top,power_mw,69.5191
ctp_top,setup_slack_ns,0.234887
ctp_top,synth_cells,37788
ctp_top,timed_endpoints,45236
ctp_top,wire_length_um,4.01021e+06
