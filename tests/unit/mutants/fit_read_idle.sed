# Derivative tile survivor 21: an engine reads its coefficient SRAM in every cycle between slot starts, also while idle
s/sram_read <= coef_read;/sram_read <= 1'b1;/
