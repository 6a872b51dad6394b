# restore tied low, so gain and taps move only on decisions, both after a lasting loss and
# at the start of a window
s/^  assign restore = window_open && signal_lost && lost_count == 9'd511 || restart;$/  assign restore = 1'b0;/
