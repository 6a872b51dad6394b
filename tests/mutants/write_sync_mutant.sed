# Second-draw mutant 104: the first flop of the synchronizer loses its reset and loads the
# request at every edge, in reset too
/^      meta <= '0;$/d
/^      meta <= d;$/d
/^endmodule$/i\
  always_ff @(posedge clk) meta <= d;\

