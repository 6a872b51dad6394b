# Mutant 91 of the sign-off draw: the count of zero decisions is cleared at every strobe, as if
# the front end had stopped
s/^          zero_count   <= zeros;$/          zero_count   <= '0;/
