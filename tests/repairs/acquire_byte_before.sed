# The lock detector as it was, for the single-byte resets: the lock and the four-window step judge
# doubtful strobes alone (as in acquire_loud_before.sed)
s/^  assign window_bad  = .*;$/  assign window_bad  = doubts > 7'(UNLOCK_LIMIT);/
s/^  assign locked_next = locked ? ~window_bad : window_agrees && /  assign locked_next = locked ? ~window_bad : /
s/^          window_good      <= window_agrees && /          window_good      <= /
s/^          end else if (locked_next || acquiring || window_agrees) begin$/          end else if (locked_next || acquiring || doubts <= 7'(LOCK_LIMIT) || check_failed \&\& !phase_confirmed) begin/
