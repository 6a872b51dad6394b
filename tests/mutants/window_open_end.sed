# Mutant 91: window_open is taken as 0 in track_end
s/^  assign track_end         = front_enable \& ~window_open \& drain_last;$/  assign track_end         = front_enable \& ~1'b0 \& drain_last;/
