// Pilot and its mutant 21 copy driven with full-scale residuals, which the slicer never produces.
`timescale 1ns/1ps
module pilot_carry_full_scale_tb;

  localparam int WINDOW = 1800;
  localparam int TURN = 1000;                // bit at which the residual turns against the pilot

  logic              clk_free = 1'b0;
  logic              rst_n = 1'b0;
  logic              strobe = 1'b0;
  logic              strobe_delayed = 1'b0;
  logic              gate_open = 1'b0;
  logic              clk_bit;
  logic signed [9:0] residual = '0;
  logic [15:0]       design_error;
  logic              design_valid;
  logic [15:0]       mutant_error;
  logic              mutant_valid;

  always #5 clk_free = ~clk_free;

  // Strobe every second cycle, with the bit clock gated as in the top level
  always_ff @(posedge clk_free) begin
    if (rst_n) strobe <= ~strobe;
    strobe_delayed <= strobe;
  end

  always_latch begin
    if (!clk_free) gate_open = strobe;
  end

  assign clk_bit = clk_free & gate_open;

  rdc_pilot u_design (
    .clk_bit           (clk_bit),
    .clk_free          (clk_free),
    .rst_n             (rst_n),
    .residual          (residual),
    .window_open       (1'b1),
    .strobe_delayed    (strobe_delayed),
    .output_shift      (5'd12),
    .sync_mark         (1'b0),
    .servo_track_error (design_error),
    .servo_error_valid (design_valid),
    .servo_sync_mark   ()
  );

  rdc_pilot_mutant u_mutant (
    .clk_bit           (clk_bit),
    .clk_free          (clk_free),
    .rst_n             (rst_n),
    .residual          (residual),
    .window_open       (1'b1),
    .strobe_delayed    (strobe_delayed),
    .output_shift      (5'd12),
    .sync_mark         (1'b0),
    .servo_track_error (mutant_error),
    .servo_error_valid (mutant_valid),
    .servo_sync_mark   ()
  );

  // RESIDUAL
  // Full scale with the sign of the first pilot's sine up to bit TURN, against it afterwards,
  // so the window ends with a sum small enough not to saturate the frozen magnitude.
  int bit_index = 0;

  always @(negedge clk_bit) begin
    int position;
    bit index_along;
    bit_index = bit_index + 1;
    position = (2 * (bit_index % WINDOW)) % 180;
    index_along = (bit_index % WINDOW) < TURN;
    if (position == 0 || position == 90) residual = '0;
    else if ((position < 90) == index_along) residual = 10'sd511;
    else residual = -10'sd512;
  end

  // COMPARISON
  int windows = 0;
  int differences = 0;

  always @(posedge clk_free) begin
    if (design_valid != mutant_valid) begin
      $display("FAIL pilot_carry_full_scale_tb: servo_error_valid differs");
      $finish;
    end
    if (design_valid) begin
      windows = windows + 1;
      $display("window %0d: servo_track_error design %0d, mutant %0d", windows,
               $signed(design_error), $signed(mutant_error));
      if (design_error != mutant_error) differences = differences + 1;
    end
  end

  initial begin
    residual = '0;
    repeat (4) @(posedge clk_free);
    rst_n = 1'b1;
    wait (windows == 2);
    if (differences > 0) $display("PASS pilot_carry_full_scale_tb: mutant 21 changes the servo output in %0d of 2 windows", differences);
    else $display("FAIL pilot_carry_full_scale_tb: mutant 21 changed no servo output");
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL pilot_carry_full_scale_tb: watchdog");
    $finish;
  end

endmodule
