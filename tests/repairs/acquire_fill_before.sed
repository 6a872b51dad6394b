# The lock detector as it was: a window that alternates at all but four strobes is taken
# for the tone, and it clears the lock and steps the phase whether the lock is set or not
s/^  localparam int                TONE_LIMIT   = 1;$/  localparam int                TONE_LIMIT   = 4;/
s/^  assign locked_next = locked ? ~window_bad : /  assign locked_next = locked ? ~window_bad \& ~window_tone : /
s/^          if (window_tone && !locked && !acquiring) begin$/          if (window_tone \&\& !acquiring) begin/
