# Mutant 11: gain_step loses its reset and loads at every clk_bit edge, in reset too
/^      gain_step <= '0;$/d
/^      gain_step <= adapt ? step_next : '0;$/d
/^endmodule$/i\
  always_ff @(posedge clk_bit) gain_step <= adapt ? step_next : '0;\

