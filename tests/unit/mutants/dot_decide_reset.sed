# Tile survivor 102 after the power gating: the dot product's decide pipeline shifts through reset instead of clearing
s/^      decide_pipe <= '0;$/      decide_pipe <= {decide_pipe[DEPTH-2:0], read_valid \& read_decide};/
