# Top survivor 96: records of bank 0 also write the bank 1 entry of cell 19
s/\.enable(record_valid \&\& write_bank == 1'(bank) \&\& record_cell == 7'(index)),/.enable(record_valid \&\& (bank == 1 \&\& index == 19 ? 1'b1 : write_bank == 1'(bank)) \&\& record_cell == 7'(index)),/
