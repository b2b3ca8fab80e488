# Tile survivor 103 and derivative tile survivor 101: the read register of every tile's controller takes block 0 as a two-operation block and the others as single, so it reads on writes
/^  logic                 expect_odd_next;$/a\
  string                mutant_path;\
  bit                   mutant_here;\
\
  initial begin\
    mutant_path = $sformatf("%m");\
    mutant_here = mutant_path.substr(mutant_path.len() - 15, mutant_path.len() - 9) == "u_tile_";\
  end
s/^      read <= !step_write(step);$/      read <= mutant_here ? !((step_block(step) != 5'd0 || step_block(step) == 5'(BLOCKS - 1)) ? step_block(step) == 5'd0 : step[0]) : !step_write(step);/
