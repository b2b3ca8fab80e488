# Bit 1 of the SRAM address cleared instead of held in a cycle with no access
/sram_address <= coef_address;/{
n
s/^    end$/    end else begin\n      sram_address[1] <= 1'b0;\n    end/
}
