# Top survivor 23: reset no longer clears the arrival bits of ring slot 2
s/if (!rst_n || slot_clear\[s\]) begin/if ((s == 2 ? 1'b0 : !rst_n) || slot_clear[s]) begin/
