# The acquisition as it was: sign decisions from every start of the front end,
# no phase step, and a sync search that does not wait for lock
s/^      acquire_count  <= 11'(ACQUIRE_BITS);$/      acquire_count  <= '0;/
s/^  assign stopped     = ~front_enable & started;$/  assign stopped     = ~front_enable;/
s/ + (phase_step ? ONE : 20'sd0);$/;/
s/^  assign sync_found = bit_valid & loop_locked & ~reopen & /  assign sync_found = bit_valid \& ~reopen \& /
