// One bank of the sync-block buffer: a 512 x 32 macro with buffered read data.
module rdc_sram (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] macro_dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk0),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (4'hF),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (),
    .clk1   (clk1),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (macro_dout1)
  );

  // Each dout1 pin drives exactly one buffer placed beside it, because the
  // pin allows only 27.6 fF and the read bus runs to the east strip.
  for (genvar i = 0; i < 32; i++) begin : u_dout1_buffer
    sky130_fd_sc_hd__buf_4 u_cell (
      .A (macro_dout1[i]),
      .X (dout1[i])
    );
  end

endmodule
