# sb_last loses its reset, which the stream shows at once
/^      sb_last    <= 1'b0;$/d
