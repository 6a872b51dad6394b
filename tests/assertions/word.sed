# Held word of a handshake loaded at every send, also while the request is pending
s/end else if (src_send && !src_busy) begin/end else if (src_send) begin/
s/request <= ~request;/request <= request ^ ~src_busy;/
