# Mutant 28 of the second draw: bit 6 of the incremented failing-ID count is inverted
s/^\( *bad_id_count <= \)bad_id_count + 8'd1;$/\1(bad_id_count + 8'd1) ^ 8'h40;/
