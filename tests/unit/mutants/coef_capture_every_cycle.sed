# Top survivor 19: the coefficient wrapper's capture flop loads in every cycle outside the block, not only after a read
s/^      read_q <= ((read \& ~bist_block) | (bist_memory_enable \& bist_read)) \& ~scan_en;$/      read_q <= ((1'b1 \& ~bist_block) | (bist_memory_enable \& bist_read)) \& ~scan_en;/
