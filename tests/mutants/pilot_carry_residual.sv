// The timing loop's residual stays within the slicer's range, -256 to 255.
module pilot_carry_residual (
  input logic              clk,
  input logic              rst_n,
  input logic signed [9:0] interp_y,
  input logic              interp_valid,
  input logic              front_enable,
  input logic              front_enable_next,
  input logic              loop_enable,
  input logic [3:0]        kp_shift,
  input logic [3:0]        ki_shift,
  input logic              sync_mark
);

  logic signed [9:0] bit_residual;

  rdc_timing_loop u_timing_loop (
    .clk_front         (clk),
    .clk_free          (clk),
    .rst_n             (rst_n),
    .interp_y          (interp_y),
    .interp_valid      (interp_valid),
    .front_enable      (front_enable),
    .front_enable_next (front_enable_next),
    .loop_enable       (loop_enable),
    .kp_shift          (kp_shift),
    .ki_shift          (ki_shift),
    .sync_mark         (sync_mark),
    .mu                (),
    .issue             (),
    .strobe            (),
    .strobe_delayed    (),
    .bit_y             (),
    .bit_decision      (),
    .bit_residual      (bit_residual),
    .locked            (),
    .restart           ()
  );

  // START FROM RESET
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) assume (!rst_n);
  end

  // SLICER RANGE
  always_comb begin
    residual_range: assert (int'(bit_residual) >= -256 && int'(bit_residual) <= 255);
  end

endmodule
