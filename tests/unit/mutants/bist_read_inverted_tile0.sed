# Top survivor 94 of both products: tile 0's BIST read register loads its next value inverted, and toggles while it holds
/^  logic                 expect_odd_next;$/a\
  string                mutant_path;\
  bit                   mutant_here;\
\
  initial begin\
    mutant_path = $sformatf("%m");\
    mutant_here = mutant_path.substr(mutant_path.len() - 15, mutant_path.len() - 1) == "u_tile_0.u_bist";\
  end
s/^      read <= !step_write(step);$/      read <= mutant_here ? step_write(step) : !step_write(step);/
/^      data_odd <= polarity ^ (step_background(step) \& !odd_word);$/{
n
s/^    end$/    end else if (mutant_here) begin\n      read <= !read;\n    end/
}
