# restore tied low, so gain and taps move only on decisions
s/^  assign restore = window_open && signal_lost && lost_count == 9'd511;$/  assign restore = 1'b0;/
