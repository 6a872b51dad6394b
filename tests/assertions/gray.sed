# Reader position counted in binary in place of Gray code
s/slot_gray <= (position + 8'd1) ^ ((position + 8'd1) >> 1);/slot_gray <= position + 8'd1;/
