# Mutant 99 of the sign-off draw: a sparse window agrees with more than two doubtful strobes
# instead of at most two
s/^  assign window_agrees  = clashes <= 7'(AGREE_LIMIT) \&\& (!window_sparse || doubts <= 7'(LOCK_LIMIT));$/  assign window_agrees  = clashes <= 7'(AGREE_LIMIT) \&\& (!window_sparse || doubts > 7'(LOCK_LIMIT));/
