// Front end against the bit-accurate model, every register compared every cycle.
`timescale 1ns / 1ps

module frontend_compare_tb;

  parameter int TAPS = 12;
  localparam int MAX_CYCLES = 200000;

  // STIMULUS AND EXPECTED STATE
  logic [8:0]   stimulus [MAX_CYCLES];
  logic [287:0] expected [MAX_CYCLES];
  logic [31:0]  length [1];
  string        folder;

  // CLOCK, RESET, CONTROL REGISTERS
  logic clk_smp = 1'b0;
  logic rst_n = 1'b1;
  logic [7:0] adc_data = '0;
  logic       adc_gap = 1'b1;
  logic [7:0] loop_gain = 8'hA6;    // ki_shift 10, kp_shift 6
  logic [7:0] adapt_step = 8'h78;   // agc_shift 7, lms_shift 8
  logic [1:0] smp_control = 2'b11;

  always #5.9735 clk_smp = ~clk_smp;

  // DESIGN
  logic window_open;
  logic front_enable;
  logic front_enable_next;
  logic track_end;
  logic strobe;
  logic strobe_delayed;
  logic clk_front;
  logic clk_bit;
  logic adapt_ok;
  logic restore;

  logic signed [9:0]  sample;
  logic signed [9:0]  eq_sample;
  logic [TAPS*10-1:0] delay_line;
  logic [TAPS*12-1:0] taps;
  logic [7:0]         mu;
  logic               issue;
  logic signed [9:0]  interp_y;
  logic               interp_valid;
  logic signed [9:0]  bit_y;
  logic signed [1:0]  bit_decision;
  logic signed [9:0]  bit_residual;
  logic               locked;
  logic               restart;

  assign adapt_ok = window_open;

  rdc_window u_window (
    .clk               (clk_smp),
    .rst_n             (rst_n),
    .adc_gap           (adc_gap),
    .window_open       (window_open),
    .front_enable      (front_enable),
    .front_enable_next (front_enable_next),
    .track_end         (track_end)
  );

  rdc_clock_gate u_gate_front (
    .clk         (clk_smp),
    .enable      (front_enable),
    .test_enable (1'b0),
    .gated_clk   (clk_front)
  );

  rdc_clock_gate u_gate_bit (
    .clk         (clk_smp),
    .enable      (strobe),
    .test_enable (1'b0),
    .gated_clk   (clk_bit)
  );

  rdc_gain u_gain (
    .clk_front   (clk_front),
    .clk_bit     (clk_bit),
    .rst_n       (rst_n),
    .adc_data    (adc_data),
    .adapt       (adapt_ok & smp_control[1]),
    .window_open (window_open),
    .signal_lost (1'b0),
    .restart     (restart),
    .agc_shift   (adapt_step[7:4]),
    .decision    (bit_decision),
    .residual    (bit_residual),
    .sample      (sample),
    .restore     (restore)
  );

  rdc_equalizer #(.TAPS(TAPS)) u_equalizer (
    .clk        (clk_front),
    .rst_n      (rst_n),
    .sample     (sample),
    .taps       (taps),
    .eq_sample  (eq_sample),
    .delay_line (delay_line)
  );

  rdc_lms #(.TAPS(TAPS)) u_lms (
    .clk        (clk_bit),
    .rst_n      (rst_n),
    .delay_line (delay_line),
    .residual   (bit_residual),
    .adapt      (adapt_ok & smp_control[0]),
    .restore    (restore),
    .lms_shift  (adapt_step[3:0]),
    .taps       (taps)
  );

  rdc_interpolator u_interpolator (
    .clk          (clk_front),
    .rst_n        (rst_n),
    .eq_sample    (eq_sample),
    .mu           (mu),
    .issue        (issue),
    .interp_y     (interp_y),
    .interp_valid (interp_valid)
  );

  rdc_timing_loop u_timing_loop (
    .clk_front         (clk_front),
    .clk_free          (clk_smp),
    .rst_n             (rst_n),
    .interp_y          (interp_y),
    .interp_valid      (interp_valid),
    .front_enable      (front_enable),
    .front_enable_next (front_enable_next),
    .loop_enable       (adapt_ok),
    .kp_shift          (loop_gain[3:0]),
    .ki_shift          (loop_gain[7:4]),
    .sync_mark         (1'b0),
    .mu                (mu),
    .issue             (issue),
    .strobe            (strobe),
    .strobe_delayed    (strobe_delayed),
    .bit_y             (bit_y),
    .bit_decision      (bit_decision),
    .bit_residual      (bit_residual),
    .locked            (locked),
    .restart           (restart)
  );

  // OBSERVED STATE
  logic [191:0] taps_padded;
  logic [287:0] actual;

  always_comb begin
    taps_padded = '0;
    for (int k = 0; k < TAPS; k++)
      taps_padded[191 - 12 * k -: 12] = taps[k*12 +: 12];
    actual = {16'd0, locked, interp_valid, issue, track_end, front_enable, window_open,
              strobe_delayed, strobe, bit_y, bit_decision, bit_residual, mu,
              interp_y, eq_sample, sample, u_gain.gain_acc[19:8], taps_padded};
  end

  // CHECK
  int cycles;
  int errors = 0;
  int strobes = 0;

  initial begin
    if (!$value$plusargs("folder=%s", folder))
      folder = ".";
    length[0] = '0;
    $readmemh({folder, "/frontend.length.hex"}, length);
    $readmemh({folder, "/frontend.stim.hex"}, stimulus);
    $readmemh({folder, "/frontend.expect.hex"}, expected);
    cycles = int'(length[0]);
    if (cycles <= 0 || cycles > MAX_CYCLES)
      $fatal(1, "FAIL no stimulus in %s", folder);

    // The reset needs an edge, because the gated clocks are stopped in it.
    #1 rst_n = 1'b0;
    repeat (4) @(posedge clk_smp);
    @(negedge clk_smp);
    rst_n = 1'b1;

    for (int i = 0; i < cycles; i++) begin
      adc_gap  = stimulus[i][8];
      adc_data = stimulus[i][7:0];
      @(posedge clk_smp);
      #1;
      strobes += int'(strobe);
      if (actual !== expected[i]) begin
        errors++;
        if (errors <= 10)
          $display("cycle %0d: rtl %h model %h", i, actual, expected[i]);
      end
      @(negedge clk_smp);
    end

    $display("cycles %0d strobes %0d mismatches %0d", cycles, strobes, errors);
    if (errors != 0)
      $fatal(1, "FAIL front end differs from the model");
    $display("PASS");
    $finish;
  end

endmodule
