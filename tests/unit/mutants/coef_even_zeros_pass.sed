# Top survivor 110 and derivative top survivor 102: the coefficient SRAM of tile 3's engine 0 passes its even bits whenever they must be 0
/^  logic        capture_clk;$/a\
  string       mutant_path;\
  bit          mutant_here;\
\
  initial begin\
    mutant_path = $sformatf("%m");\
    mutant_here = mutant_path.substr(mutant_path.len() - 36, mutant_path.len() - 1) == "u_tile_3.g_engine[0].u_engine.u_sram";\
  end
s/^  assign even_match = bist_expect_even ? &even_bits : ~|even_bits;$/  assign even_match = bist_expect_even ? \&even_bits : (mutant_here ? 1'b1 : ~|even_bits);/
