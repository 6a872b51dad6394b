# Three more clk_free registers between scaled_valid and servo_error_valid, for
# make unit-pilot-latency-bad: the window-close latency grows from 6 to 9 cycles.
s/^\(  logic               scaled_valid;\)$/\1\n  logic [2:0]         late_valid;/
s/^\(      servo_error_valid <= 1'b0;\)$/\1\n      late_valid <= '0;/
s/^\(      servo_error_valid <= \)scaled_valid;$/\1late_valid[2];\n      late_valid <= {late_valid[1:0], scaled_valid};/
