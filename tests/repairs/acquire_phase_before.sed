# The phase check as it was: a stretch has 2 to 20 zero decisions and more than two doubtful
# strobes, only a window of at most one zero decision just before gives it its context, the
# step waits for a window of at most one zero decision, and a window of more than 20 zero
# decisions ends the check
s/^  assign window_stretch   = .*;$/  assign window_stretch   = zeros > 7'(TONE_LIMIT) \&\& zeros <= 7'(CHECK_ZEROS) \&\& doubts > 7'(LOCK_LIMIT);/
s/^  assign alternation_next = .*;$/  assign alternation_next = zeros <= 7'(TONE_LIMIT) \&\& doubts <= 7'(UNLOCK_LIMIT);/
s/ \&\& !window_clean \&\& !window_data);$/ \&\& zeros <= 7'(CHECK_ZEROS) \&\& !window_clean);/
/^            alternation_seen <= 1'b1;$/d
s/^  assign window_clean     = zeros <= 7'(NEAR_ZEROS) /  assign window_clean     = zeros <= 7'(TONE_LIMIT) /
