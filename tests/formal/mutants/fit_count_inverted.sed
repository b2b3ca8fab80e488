# Bit 2 of the slot counter held inverted, as the survivor's inverted register output does
/running <= 1'b[01];/{
n
s/count <= '0;/count <= 6'd4;/
}
/end else if (slot_end) begin/{
n
s/running <= 1'b0;/running <= 1'b0;\n      count <= count ^ 6'd4;/
}
/end else if (running) begin/{
n
s/count <= count + 1'b1;/count <= (count + 1'b1) ^ 6'd4;/
}
