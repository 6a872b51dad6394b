# Seed-2 survivor: the second flop of the request synchronizer loses its reset and loads the
# first flop at every edge, in reset too
/^      q    <= '0;$/d
/^      q    <= meta;$/d
/^endmodule$/i\
  always_ff @(posedge clk) q <= meta;\

