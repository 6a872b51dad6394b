# Mutant 91 of the sign-off draw: the count of zero decisions is cleared at every strobe
s/^          zero_count   <= zeros;$/          zero_count   <= '0;/
