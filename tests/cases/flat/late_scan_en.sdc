# Late scan enable

# Let scan_en arrive 39 ns into the 40 ns shift period, later than any scan mux select can take
set_input_delay -clock clk -max 39.0 [get_ports scan_en]
