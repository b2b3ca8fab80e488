# Tile survivor 90, in every engine: the coefficient SRAM's read enable stuck at 1
s/sram_read <= [^;]*;/sram_read <= 1'b1;/
