// Request synchronizer of the ring-to-sys write handshake and a mutated copy, with the ring
// side modelled on clk_sys edges.
module write_sync_miter #(
  parameter bit RING_RESET_SYNC = 1'b1  // 0: the ring side leaves reset with the pins
) (
  input logic clk,         // clk_sys
  input logic reset_in_n,  // rst_sys_n & rst_ring_n
  input logic ring_edge,   // a clk_ring edge since the last clk_sys edge
  input logic send         // the ring node accepts a write to a sys register
);

  // RING SIDE
  // clk_ring (50 ns) is slower than clk_sys (18.5 ns), so at most one ring edge falls between
  // two sys edges. It is taken at the second, and its new values are seen by the sys flops at
  // that same edge, which is the earliest that they can be sampled.
  logic ring_meta;
  logic ring_rst_n;
  logic request;
  logic ring_meta_next;
  logic ring_rst_n_next;
  logic request_next;
  logic request_seen;
  logic ring_rst_n_now;

  assign ring_rst_n_now = RING_RESET_SYNC ? ring_rst_n : reset_in_n;

  assign ring_meta_next  = ring_edge ? 1'b1 : ring_meta;
  assign ring_rst_n_next = ring_edge ? (RING_RESET_SYNC ? ring_meta : 1'b1) : ring_rst_n;
  assign request_next    = (ring_edge && ring_rst_n_now && send) ? ~request : request;
  assign request_seen    = (reset_in_n && ring_rst_n_now) ? request_next : 1'b0;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      ring_meta  <= 1'b0;
      ring_rst_n <= 1'b0;
    end else begin
      ring_meta  <= ring_meta_next;
      ring_rst_n <= ring_rst_n_next;
    end
  end

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      request <= 1'b0;
    end else if (ring_rst_n_now) begin
      request <= request_next;
    end
  end

  // SYS SIDE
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
    .d     (request_seen),
    .q     (design_q)
  );

  rdc_sync_mutant u_mutant (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_seen),
    .q     (mutant_q)
  );

  // START
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) first_cycle <= 1'b0;

  always_comb begin
    if (first_cycle) begin
      a_reset_first: assume (!reset_in_n);
    end
  end

  // The request synchronizer's output feeds only the pending term of dst_load, a register
  // that the same reset holds at 0.
  always_comb begin
    if (rst_n) begin
      a_same_request: assert (design_q == mutant_q);
    end
  end

endmodule
