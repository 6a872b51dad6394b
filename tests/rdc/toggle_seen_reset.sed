# toggle_seen leaves the hand-off reset set, so the reader sees a request that no hand-over made
s/^      toggle_seen <= 1'b0;$/      toggle_seen <= 1'b1;/
