# Derivative top survivor 21: the coefficient SRAM of tile 1's engine 1 never reports a miscompare
/^  logic        capture_clk;$/a\
  string       mutant_path;\
  bit          mutant_here;\
\
  initial begin\
    mutant_path = $sformatf("%m");\
    mutant_here = mutant_path.substr(mutant_path.len() - 36, mutant_path.len() - 1) == "u_tile_1.g_engine[1].u_engine.u_sram";\
  end
s/^  assign bist_fail = bist_compare \& ~(even_match \& odd_match);$/  assign bist_fail = bist_compare \& ~(mutant_here ? 1'b1 : even_match \& odd_match);/
