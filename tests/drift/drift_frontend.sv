// Front end with the detector's loss flag, wired as in gansu_rdc, for long runs from a C++ harness.
module drift_frontend #(
  parameter int TAPS = 16
) (
  input  logic                clk_smp,
  input  logic                rst_n,
  input  logic [7:0]          adc_data,
  input  logic                adc_gap,
  output logic                track_end,
  output logic [11:0]         gain,
  output logic [TAPS*12-1:0]  taps,
  output logic signed [22:0]  integrator,
  output logic signed [18:0]  tau
);

  // CONTROL REGISTERS AT THEIR RESET VALUES
  localparam logic [7:0] LOOP_GAIN   = 8'hA6;
  localparam logic [7:0] ADAPT_STEP  = 8'h78;
  localparam logic [1:0] SMP_CONTROL = 2'b11;

  // WINDOW AND GATES
  logic window_open;
  logic front_enable;
  logic front_enable_next;
  logic strobe;
  logic strobe_delayed;
  logic clk_front;
  logic clk_bit;
  logic signal_lost;
  logic adapt_ok;
  logic restore;

  assign adapt_ok = window_open & ~signal_lost;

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

  // FRONT END
  logic signed [9:0]  sample;
  logic signed [9:0]  eq_sample;
  logic [TAPS*10-1:0] delay_line;
  logic [7:0]         mu;
  logic               issue;
  logic signed [9:0]  interp_y;
  logic               interp_valid;
  logic signed [9:0]  bit_y;
  logic signed [1:0]  bit_decision;
  logic signed [9:0]  bit_residual;
  logic               loop_locked;
  logic               restart;
  logic               sync_mark;

  rdc_gain u_gain (
    .clk_front   (clk_front),
    .clk_bit     (clk_bit),
    .rst_n       (rst_n),
    .adc_data    (adc_data),
    .adapt       (adapt_ok & SMP_CONTROL[1]),
    .window_open (window_open),
    .signal_lost (signal_lost),
    .restart     (restart),
    .agc_shift   (ADAPT_STEP[7:4]),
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
    .adapt      (adapt_ok & SMP_CONTROL[0]),
    .restore    (restore),
    .lms_shift  (ADAPT_STEP[3:0]),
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
    .kp_shift          (LOOP_GAIN[3:0]),
    .ki_shift          (LOOP_GAIN[7:4]),
    .sync_mark         (sync_mark),
    .mu                (mu),
    .issue             (issue),
    .strobe            (strobe),
    .strobe_delayed    (strobe_delayed),
    .bit_y             (bit_y),
    .bit_decision      (bit_decision),
    .bit_residual      (bit_residual),
    .locked            (loop_locked),
    .restart           (restart)
  );

  // DETECTOR, FOR THE LOSS FLAG
  logic        detected_bit;
  logic        detected_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        block_start;
  logic [7:0]  block_slot;
  logic        block_id_ok;
  logic [31:0] block_word;
  logic [4:0]  block_word_index;
  logic        block_word_ready;
  logic        block_done;
  logic        block_abort;
  logic        in_block;
  /* verilator lint_on UNUSEDSIGNAL */

  rdc_viterbi u_viterbi (
    .clk       (clk_bit),
    .rst_n     (rst_n),
    .y         (bit_y),
    .bit_out   (detected_bit),
    .bit_valid (detected_valid)
  );

  rdc_deframer u_deframer (
    .clk            (clk_bit),
    .rst_n          (rst_n),
    .bit_in         (detected_bit),
    .bit_valid      (detected_valid),
    .decision       (bit_decision),
    .window_open    (window_open),
    .loop_locked    (loop_locked),
    .strobe_delayed (strobe_delayed),
    .sync_mark      (sync_mark),
    .block_start    (block_start),
    .slot           (block_slot),
    .id_ok          (block_id_ok),
    .word           (block_word),
    .word_index     (block_word_index),
    .word_ready     (block_word_ready),
    .block_done     (block_done),
    .block_abort    (block_abort),
    .in_block       (in_block),
    .signal_lost    (signal_lost)
  );

  // OBSERVED STATE
  assign gain       = u_gain.gain_acc[19:8];
  assign integrator = u_timing_loop.integrator;
  assign tau        = u_timing_loop.tau;

endmodule
