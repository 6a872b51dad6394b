// Detector with and without the reset of minus_older, from the first bit-rate edge after a reset.
module viterbi_reset_detector (
  input logic              clk,
  input logic signed [9:0] y
);

  localparam int FLUSHED = 49;

  logic bit_design;
  logic valid_design;
  logic bit_mutant;
  logic valid_mutant;

  rdc_viterbi u_design (.clk(clk), .rst_n(1'b1), .y(y), .bit_out(bit_design), .bit_valid(valid_design));
  rdc_viterbi_mutant u_mutant (.clk(clk), .rst_n(1'b1), .y(y), .bit_out(bit_mutant), .bit_valid(valid_mutant));

  logic [7:0] steps = 8'd0;

  always_ff @(posedge clk) begin
    if (steps != 8'hFF) steps <= steps + 8'd1;
  end

  // START STATE
  // The bit-rate clock is gated off in reset, so the first edge after it finds every register
  // at its reset value but the mutant's minus_older, which keeps whatever it held.
  `define RESET_STATE(v) v.upper == 11'sd128 && v.metric_recent == '0 && v.metric_older == '0 \
    && v.plus_recent == '0 && v.minus_recent == '0 && v.plus_older == '0 && v.bit_out == 1'b0 && v.fill == '0

  always_comb begin
    if (steps == 8'd0) begin
      assume (`RESET_STATE(u_design) && u_design.minus_older == '0);
      assume (`RESET_STATE(u_mutant));
    end
  end

  // FACTS FOR THE DEFRAMER PART
  always_comb begin
    assert (valid_design == (steps >= 8'd50) && valid_mutant == valid_design);
    if (steps < 8'(FLUSHED)) assert (bit_design == 1'b0);
    if (steps < 8'(FLUSHED - 2) && steps[0]) assert (bit_mutant == 1'b0);
    if (steps >= 8'(FLUSHED - 2)) assert (bit_mutant == bit_design);
  end

  // WHOLE STATE ONCE FLUSHED
  always_comb begin
    if (steps >= 8'(FLUSHED)) begin
      assert (u_design.upper == u_mutant.upper && u_design.metric_recent == u_mutant.metric_recent
              && u_design.metric_older == u_mutant.metric_older && u_design.plus_recent == u_mutant.plus_recent
              && u_design.minus_recent == u_mutant.minus_recent && u_design.plus_older == u_mutant.plus_older
              && u_design.minus_older == u_mutant.minus_older && u_design.bit_out == u_mutant.bit_out
              && u_design.fill == u_mutant.fill);
    end
  end

endmodule
