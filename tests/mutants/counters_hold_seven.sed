# Mutant 105 of the second draw: at an edge without a failing ID, bit 7 of the count is taken as 0
s/^\( *\)\(if (start_pending \&\& block_bad_id \&\& bad_id_count != 8'hFF) begin\)$/\1bad_id_count[7] <= 1'b0;\n\1\2/
