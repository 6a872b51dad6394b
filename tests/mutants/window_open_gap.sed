# Mutant 18: window_open is taken as 0 in the next state of front_enable
s/^  assign front_enable_next = (~adc_gap | window_open | front_enable) \& ~track_end;$/  assign front_enable_next = (~adc_gap | 1'b0 | front_enable) \& ~track_end;/
