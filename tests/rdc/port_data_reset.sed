# sb_data keeps its value through a sys reset
/^      sb_data    <= 32'd0;$/d
