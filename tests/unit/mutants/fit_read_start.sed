# Derivative tile survivor 104: an engine reads its coefficient SRAM at every slot start, also for an incomplete window
s/sram_read <= staged_complete;/sram_read <= 1'b1;/
