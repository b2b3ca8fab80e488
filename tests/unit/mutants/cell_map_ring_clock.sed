# Derivative survivor 34: the ring gate of bank 1, ring 2 takes the clock inverted
/^      ctp_clock_gate u_gate ($/{n;s/\.clk(clk),/.clk(bank == 1 \&\& ring == 2 ? ~clk : clk),/;}
