# Derivative top survivor 108: the coefficient wrapper enables the macro for functional accesses during the block
s/^  assign memory_enable = (read | write) \& ~bist_block \& ~scan_en;$/  assign memory_enable = (read | write) \& ~scan_en;/
