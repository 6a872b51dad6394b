# Mutant 19: bit 0 of the selected multiple of Booth row 0 stuck at 0 in correlator 3
s/assign signed_row = selected ^ {11{negate\[i\]}};/assign signed_row = ((k == 3 \&\& i == 0) ? {selected[10:1], 1'b0} : selected) ^ {11{negate[i]}};/
