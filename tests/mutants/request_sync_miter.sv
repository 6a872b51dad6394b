// Request synchronizer of the ring-to-smp write handshake and a mutated copy, on the same
// request, behind the reset synchronizer that releases their reset in functional mode.
module request_sync_miter (
  input logic clk,
  input logic reset_in_n,  // rst_smp_n & rst_ring_n
  input logic request
);

  logic rst_n;
  logic design_q;
  logic mutant_q;

  rdc_reset_sync u_reset (
    .clk         (clk),
    .reset_in_n  (reset_in_n),
    .test_mode   (1'b0),
    .reset_out_n (rst_n)
  );

  rdc_sync u_design (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (design_q)
  );

  rdc_sync_mutant u_mutant (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (mutant_q)
  );

  // The block is reset before use: the reset input is low in the first cycle.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) first_cycle <= 1'b0;

  always_comb begin
    if (first_cycle) begin
      a_reset_first: assume (!reset_in_n);
    end
  end

  // Out of reset, the two copies give the handshake the same request in every cycle. The
  // synchronizer's output has one load, the pending term of dst_load, a register that the same
  // reset holds at 0, so equal outputs out of reset leave the handshake unchanged.
  always_comb begin
    if (rst_n) begin
      a_same_request: assert (design_q == mutant_q);
    end
  end

endmodule
