# Tile survivor 107: the status of each tile's SRAM 2 takes its reset value at every load, so it never shows a fail
/^  logic                 expect_odd_next;$/a\
  string                mutant_path;\
  bit                   mutant_here;\
\
  initial begin\
    mutant_path = $sformatf("%m");\
    mutant_here = mutant_path.substr(mutant_path.len() - 15, mutant_path.len() - 9) == "u_tile_";\
  end
s/^      if (!rst_n || start) begin$/      if ((k == 2 \&\& mutant_here) || !rst_n || start) begin/
