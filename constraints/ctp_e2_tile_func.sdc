# ctp_e2_tile operation

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 6.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold scan_en low in operation, so that the scan muxes pass functional data
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets against the mean clock arrival. Every port is registered on both sides of the tile edge, and each
# group's outside share lies midway in the range that the flat paths leave (specification, Tile port budgets).
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# Sample windows from the feeders
set_input_delay {*}$outside -max 3.65 [get_ports {win_valid win_engine[*] win_index[*] win_tag win_data[*]}]

# Configuration words
set_input_delay {*}$outside -max 2.90 [get_ports {cfg_valid cfg_write cfg_broadcast cfg_engine[*] cfg_addr[*] cfg_data[*] cfg_tag[*]}]

# Reset and scan enable
set_input_delay {*}$outside -max 4.15 [get_ports {rst_n scan_en}]

# Scan inputs, which follow the top's own scan input budget
set_input_delay {*}$outside -max 4.40 [get_ports {scan_in[*]}]

# Fit records
set_output_delay {*}$outside -max 3.00 [get_ports {rec_valid rec_data[*]}]

# Scan outputs
set_output_delay {*}$outside -max 2.95 [get_ports {scan_out[*]}]
