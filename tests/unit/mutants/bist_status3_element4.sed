# Tile survivor 25: the first miscompare address of each tile's SRAM 3 takes element 4 as upward
/^  logic                 expect_odd_next;$/a\
  string                mutant_path;\
  bit                   mutant_here;\
\
  initial begin\
    mutant_path = $sformatf("%m");\
    mutant_here = mutant_path.substr(mutant_path.len() - 15, mutant_path.len() - 9) == "u_tile_";\
  end
s/^        fail_address <= step_address(compare_step);$/        fail_address <= (k == 3 \&\& mutant_here \&\& step_element(compare_step) == 3'd4) ? {~compare_step[8], compare_step[7:1]} : step_address(compare_step);/
