# The slot counter started at 4 instead of 0, so the slot ends four cycles early
/running <= 1'b1;/{
n
s/count <= '0;/count <= 6'd4;/
}
