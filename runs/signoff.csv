name,figure,value
ctp_tile,bench_fits_per_kcycle,250
ctp_tile,bench_summary_latency_cycles,5
ctp_tile,cell_area_um2,548493
ctp_tile,core_area_um2,1.07971e+06
ctp_tile,die_area_um2,1.09758e+06
ctp_tile,excepted_endpoints,0
ctp_tile,exceptions,2
ctp_tile,hold_slack_ns,0.033905
ctp_tile,period_ns,6.666
ctp_tile,power_mw,22.6871
ctp_tile,setup_slack_ns,0.220271
ctp_tile,synth_cells,26226
ctp_tile,timed_endpoints,19518
ctp_tile,wire_length_um,1.46225e+06
ctp_top,bench_fits_per_kcycle,250
ctp_top,bench_summary_latency_cycles,5
ctp_top,cell_area_um2,1.05002e+06
ctp_top,core_area_um2,2.26185e+06
ctp_top,die_area_um2,6.78149e+06
ctp_top,excepted_endpoints,0
ctp_top,exceptions,2
ctp_top,hold_slack_ns,0.057125
ctp_top,period_ns,6.666
ctp_top,power_mw,122.971
ctp_top,setup_slack_ns,0.319377
ctp_top,synth_cells,38243
ctp_top,timed_endpoints,44076
ctp_top,wire_length_um,3.97209e+06
ctp_top_cell_mask,bench_fits_per_kcycle,250
ctp_top_cell_mask,bench_summary_latency_cycles,5
ctp_top_cell_mask,cell_area_um2,1.08518e+06
ctp_top_cell_mask,core_area_um2,2.26185e+06
ctp_top_cell_mask,die_area_um2,6.78149e+06
ctp_top_cell_mask,excepted_endpoints,0
ctp_top_cell_mask,exceptions,2
ctp_top_cell_mask,hold_slack_ns,0.076541
ctp_top_cell_mask,period_ns,6.666
ctp_top_cell_mask,power_mw,123.24
ctp_top_cell_mask,setup_slack_ns,0.095479
ctp_top_cell_mask,synth_cells,39095
ctp_top_cell_mask,timed_endpoints,45108
ctp_top_cell_mask,wire_length_um,4.34828e+06
