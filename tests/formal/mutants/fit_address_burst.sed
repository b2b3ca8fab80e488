# Bit 1 of the SRAM address cleared in a burst step, so a burst reads the wrong words
s/sram_address\[3:0\] <= sram_address\[3:0\] + 1'b1;/sram_address[3:0] <= (sram_address[3:0] + 1'b1) \& 4'b1101;/
