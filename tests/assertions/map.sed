# Held valid map loaded from the current map at every buffer-write edge
s/^      if (ack_arrival) begin$/      held_map <= valid_map_next;\n&/
