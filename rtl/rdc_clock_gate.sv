// Regional clock gate built on the kit's scan-enabled latch gate.
module rdc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

  // A closed gate must pass no edge: every edge here costs the gated share.
  a_gate_closed: assert property (
    @(posedge gated_clk) enable !== 1'b0 || test_enable !== 1'b0
  ) else $error("gated clock edge after a cycle with the enable low");

endmodule
