# A broken copy for the failing demonstration: the second flop loses its reset and holds its
# value while the reset is low, so a word of before the reset reaches the destination after it
/^      q    <= '0;$/d
