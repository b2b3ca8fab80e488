# Top survivor 13: the entry gate of bank 1, cell 18 takes its ring gate's clock inverted
s/\.clk(ring_clk),/.clk(bank == 1 \&\& ring == 1 \&\& column == 2 ? ~ring_clk : ring_clk),/
