# ctp_e2_top functional mode

# Clock
create_clock -name clk -period 6.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan shift is off in operation and capture
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sample bus
set smp_inputs [get_ports {smp_valid smp_sof smp_type[*] smp_cell[*] smp_data[*]}]
set_input_delay {*}$outside -max 2.7 $smp_inputs
set_input_delay {*}$outside -min 0.0 $smp_inputs

# Fit records
set_input_delay {*}$outside -max 2.7 [get_ports fit_ready]
set_input_delay {*}$outside -min 0.0 [get_ports fit_ready]
set fit_outputs [get_ports {fit_valid fit_data[*]}]
set_output_delay {*}$outside -max 2.7 $fit_outputs
set_output_delay {*}$outside -min 0.0 $fit_outputs

# Summary
set sum_outputs [get_ports {sum_valid sum_data[*]}]
set_output_delay {*}$outside -max 3.0 $sum_outputs
set_output_delay {*}$outside -min 0.0 $sum_outputs

# Reset and scan
set control_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 2.7 $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set_output_delay {*}$outside -max 2.7 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
