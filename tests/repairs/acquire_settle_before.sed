# Gain and taps as they were: a window starts with the gain and taps that the
# track before left
s/^  assign restore = window_open && signal_lost && lost_count == 9'd511 || restart;$/  assign restore = window_open \&\& signal_lost \&\& lost_count == 9'd511;/
