# Mutant 2: bit 5 of the positive limit inverted, 511 becomes 479
s/^        interp_y <= 10'sd511;$/        interp_y <= 10'sd479;/
