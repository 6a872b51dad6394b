# The lock detector as it was: every residual of 64 or more is doubtful, doubtful strobes alone
# set and clear the lock, and only windows with more than 16 such strobes step the phase
s/^      2'sd1:   doubtful = bit_residual <= -DOUBT_LEVEL || bit_residual >= ABOVE_LEVEL;$/      2'sd1:   doubtful = bit_residual <= -DOUBT_LEVEL || bit_residual >= DOUBT_LEVEL;/
s/^      -2'sd1:  doubtful = bit_residual >= DOUBT_LEVEL || bit_residual <= -ABOVE_LEVEL;$/      -2'sd1:  doubtful = bit_residual >= DOUBT_LEVEL || bit_residual <= -DOUBT_LEVEL;/
s/^  assign window_bad  = .*;$/  assign window_bad  = doubts > 7'(UNLOCK_LIMIT);/
s/^  assign locked_next = locked ? ~window_bad : window_agrees && /  assign locked_next = locked ? ~window_bad : /
s/^          window_good      <= window_agrees && /          window_good      <= /
s/^          end else if (locked_next || acquiring || window_agrees) begin$/          end else if (locked_next || acquiring || !window_bad) begin/
