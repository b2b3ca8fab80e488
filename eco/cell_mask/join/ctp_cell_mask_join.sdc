# Cell mask ECO logic, for its synthesis

create_clock -name clk -period 6.666 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]

# Register outputs of the frozen top
set_input_delay -clock clk 0.6 [get_ports {scan_en core_rst_n pin_valid pin_type[*] pin_data[*] read_busy merged_valid merged_head[*] bank_count_0[*] bank_count_1[*]}]

# The mask bit still crosses the entry data gates and their buffer trees to 4,864 flops, and the read-back an OR
set_output_delay -clock clk 4.5 [get_ports masked]
set_output_delay -clock clk 1.0 [get_ports {mask_read[*]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
