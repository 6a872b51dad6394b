# The window as it was: a gap of exactly the drain ends the track, but the
# front end runs on
s/^  assign front_enable_next = (~adc_gap | window_open | front_enable) & ~track_end;$/  assign front_enable_next = ~adc_gap | window_open | (front_enable \& ~drain_last);/
