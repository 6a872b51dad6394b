// Reset synchronizer with asynchronous assertion and synchronous release.
module rdc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // In test mode the raw input drives the tree, so a shifting chain never
  // resets its own flops.
  assign reset_out_n = test_mode ? reset_in_n : held;

endmodule
