# sums_valid not cleared by reset, so it takes decide_pipe[DEPTH-1] in reset too
s/sums_valid <= 1'b0;/sums_valid <= decide_pipe[DEPTH-1];/
