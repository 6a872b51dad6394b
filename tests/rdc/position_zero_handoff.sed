# The complete term without the hand-off term: a position cleared by the smp reset completes the track
s/^      position_zero_retimed <= position == 8'd0 \&\& hand_rst_n;$/      position_zero_retimed <= position == 8'd0;/
