# Top survivor 96: records of bank 0 in ring 1 also write the bank 1 entry of their cell
s/\.enable(record_valid \&\& write_bank == 1'(bank) \&\& write_ring == 3'(ring)),/.enable(record_valid \&\& (bank == 1 \&\& ring == 1 ? 1'b1 : write_bank == 1'(bank)) \&\& write_ring == 3'(ring)),/
