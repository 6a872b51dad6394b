# Mutant 8: the block-count term of word_last is stuck at 1
s/^  assign word_last = (data_count\[4:0\] == 5'd15) & (data_count\[9:5\] != 5'd0);$/  assign word_last = (data_count[4:0] == 5'd15) \& 1'b1;/
