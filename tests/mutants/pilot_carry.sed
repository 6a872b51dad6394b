# Mutant 21: bit 26 of a & b stuck at 0 in the carry of the mixed level of correlator 0
/^  \/\/ WINDOW POSITION AND REFERENCES$/i\
  function automatic logic [27:0] carry_cut(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);\
    logic [26:0] majority;\
    majority = {1'b0, a[25:0] & b[25:0]} | (a[26:0] & c[26:0]) | (b[26:0] & c[26:0]);\
    return {majority, 1'b0};\
  endfunction\

s/assign mixed_carry = carry_out(early_sum, early_carry, row\[3\]);/assign mixed_carry = (k == 0) ? carry_cut(early_sum, early_carry, row[3]) : carry_out(early_sum, early_carry, row[3]);/
