# Mutant 3: u_viterbi.minus_older loses its reset
/^      minus_older <= '0;$/d
/^      minus_older <= minus_recent\[DEPTH-2:0\];$/d
/^  \/\/ OUTPUT FROM THE BETTER STATE$/i\
  always_ff @(posedge clk) begin\
    minus_older <= minus_recent[DEPTH-2:0];\
  end\

