# The lock detector as it was: a false lock on the preamble tone passes as lock
s/^  assign window_tone = repeats <= 7'(TONE_LIMIT);$/  assign window_tone = 1'b0;/
