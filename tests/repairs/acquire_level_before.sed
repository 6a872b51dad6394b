# The lock detector as it was: every residual of 64 or more is doubtful, and only
# windows with more than 16 such strobes step the phase
s/^      2'sd1:   doubtful = bit_residual <= -DOUBT_LEVEL || bit_residual >= ABOVE_LEVEL;$/      2'sd1:   doubtful = bit_residual <= -DOUBT_LEVEL || bit_residual >= DOUBT_LEVEL;/
s/^      -2'sd1:  doubtful = bit_residual >= DOUBT_LEVEL || bit_residual <= -ABOVE_LEVEL;$/      -2'sd1:  doubtful = bit_residual >= DOUBT_LEVEL || bit_residual <= -DOUBT_LEVEL;/
s/^          end else if (locked_next || acquiring || doubts <= 7'(LOCK_LIMIT)) begin$/          end else if (locked_next || acquiring || !window_bad) begin/
