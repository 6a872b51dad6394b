// Read channel of a helical-scan tape deck: ADC samples in, sync blocks and servo error out.
module gansu_rdc #(
  parameter int TAPS = 16
) (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        clk_sys,
  input  logic        rst_sys_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,

  input  logic [7:0]  adc_data,
  input  logic        adc_gap,

  output logic [31:0] sb_data,
  output logic [7:0]  sb_id,
  output logic        sb_erasure,
  output logic        sb_last,
  output logic        sb_valid,
  input  logic        sb_ready,

  output logic [15:0] servo_track_error,
  output logic        servo_error_valid,
  output logic        servo_sync_mark,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic smp_rst_n;
  logic smp_hand_rst_n;
  logic smp_ring_rst_n;
  logic sys_rst_n;
  logic sys_hand_rst_n;
  logic sys_ring_rst_n;
  logic ring_rst_n;
  logic ring_smp_rst_n;
  logic ring_sys_rst_n;

  rdc_reset_sync u_rst_smp (
    .clk         (clk_smp),
    .reset_in_n  (rst_smp_n),
    .test_mode   (test_mode),
    .reset_out_n (smp_rst_n)
  );

  rdc_reset_sync u_rst_smp_hand (
    .clk         (clk_smp),
    .reset_in_n  (rst_smp_n & rst_sys_n),
    .test_mode   (test_mode),
    .reset_out_n (smp_hand_rst_n)
  );

  rdc_reset_sync u_rst_smp_ring (
    .clk         (clk_smp),
    .reset_in_n  (rst_smp_n & rst_ring_n),
    .test_mode   (test_mode),
    .reset_out_n (smp_ring_rst_n)
  );

  rdc_reset_sync u_rst_sys (
    .clk         (clk_sys),
    .reset_in_n  (rst_sys_n),
    .test_mode   (test_mode),
    .reset_out_n (sys_rst_n)
  );

  rdc_reset_sync u_rst_sys_hand (
    .clk         (clk_sys),
    .reset_in_n  (rst_sys_n & rst_smp_n),
    .test_mode   (test_mode),
    .reset_out_n (sys_hand_rst_n)
  );

  rdc_reset_sync u_rst_sys_ring (
    .clk         (clk_sys),
    .reset_in_n  (rst_sys_n & rst_ring_n),
    .test_mode   (test_mode),
    .reset_out_n (sys_ring_rst_n)
  );

  rdc_reset_sync u_rst_ring (
    .clk         (clk_ring),
    .reset_in_n  (rst_ring_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_rst_n)
  );

  rdc_reset_sync u_rst_ring_smp (
    .clk         (clk_ring),
    .reset_in_n  (rst_ring_n & rst_smp_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_smp_rst_n)
  );

  rdc_reset_sync u_rst_ring_sys (
    .clk         (clk_ring),
    .reset_in_n  (rst_ring_n & rst_sys_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_sys_rst_n)
  );

  // READ WINDOW AND CLK_SMP REGIONS
  logic window_open;
  logic front_enable;
  logic front_enable_next;
  logic track_end;
  logic strobe;
  logic strobe_delayed;
  logic write_gate_enable;
  logic clk_front;
  logic clk_bit;
  logic clk_write;

  rdc_window u_window (
    .clk               (clk_smp),
    .rst_n             (smp_rst_n),
    .adc_gap           (adc_gap),
    .window_open       (window_open),
    .front_enable      (front_enable),
    .front_enable_next (front_enable_next),
    .track_end         (track_end)
  );

  rdc_clock_gate u_gate_front (
    .clk         (clk_smp),
    .enable      (front_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_front)
  );

  rdc_clock_gate u_gate_bit (
    .clk         (clk_smp),
    .enable      (strobe),
    .test_enable (scan_en),
    .gated_clk   (clk_bit)
  );

  rdc_clock_gate u_gate_write (
    .clk         (clk_smp),
    .enable      (write_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_write)
  );

  // CONTROL REGISTERS IN USE
  logic [7:0] smp_control;
  logic [7:0] loop_gain;
  logic [7:0] adapt_step;
  logic [7:0] pilot_shift;
  logic [7:0] sys_control;
  logic       signal_lost;
  logic       adapt_ok;

  assign adapt_ok = window_open & ~signal_lost;

  // FRONT END: GAIN, EQUALIZER, LMS, INTERPOLATOR, TIMING LOOP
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
  logic               loop_locked;
  logic               sync_mark;
  logic               restore;
  logic               restart;

  rdc_gain u_gain (
    .clk_front   (clk_front),
    .clk_bit     (clk_bit),
    .rst_n       (smp_rst_n),
    .adc_data    (adc_data),
    .adapt       (adapt_ok & smp_control[1]),
    .window_open (window_open),
    .signal_lost (signal_lost),
    .restart     (restart),
    .agc_shift   (adapt_step[7:4]),
    .decision    (bit_decision),
    .residual    (bit_residual),
    .sample      (sample),
    .restore     (restore)
  );

  rdc_equalizer #(.TAPS(TAPS)) u_equalizer (
    .clk        (clk_front),
    .rst_n      (smp_rst_n),
    .sample     (sample),
    .taps       (taps),
    .eq_sample  (eq_sample),
    .delay_line (delay_line)
  );

  rdc_lms #(.TAPS(TAPS)) u_lms (
    .clk        (clk_bit),
    .rst_n      (smp_rst_n),
    .delay_line (delay_line),
    .residual   (bit_residual),
    .adapt      (adapt_ok & smp_control[0]),
    .restore    (restore),
    .lms_shift  (adapt_step[3:0]),
    .taps       (taps)
  );

  rdc_interpolator u_interpolator (
    .clk               (clk_front),
    .rst_n             (smp_rst_n),
    .eq_sample         (eq_sample),
    .mu                (mu),
    .issue             (issue),
    .interp_y          (interp_y),
    .interp_valid      (interp_valid)
  );

  rdc_timing_loop u_timing_loop (
    .clk_front         (clk_front),
    .clk_free          (clk_smp),
    .rst_n             (smp_rst_n),
    .interp_y          (interp_y),
    .interp_valid      (interp_valid),
    .front_enable      (front_enable),
    .front_enable_next (front_enable_next),
    .loop_enable       (adapt_ok),
    .kp_shift          (loop_gain[3:0]),
    .ki_shift          (loop_gain[7:4]),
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

  // DETECTOR AND DEFRAMER
  logic        detected_bit;
  logic        detected_valid;
  logic        block_start;
  logic [7:0]  block_slot;
  logic        block_id_ok;
  logic [31:0] block_word;
  logic [4:0]  block_word_index;
  logic        block_word_ready;
  logic        block_done;
  logic        block_abort;
  logic        in_block;

  rdc_viterbi u_viterbi (
    .clk       (clk_bit),
    .rst_n     (smp_rst_n),
    .y         (bit_y),
    .bit_out   (detected_bit),
    .bit_valid (detected_valid)
  );

  rdc_deframer u_deframer (
    .clk            (clk_bit),
    .rst_n          (smp_rst_n),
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

  // PILOT EXTRACTOR AND SERVO OUTPUTS
  rdc_pilot u_pilot (
    .clk_bit           (clk_bit),
    .clk_free          (clk_smp),
    .rst_n             (smp_rst_n),
    .residual          (bit_residual),
    .window_open       (window_open),
    .strobe_delayed    (strobe_delayed),
    .output_shift      (pilot_shift[4:0]),
    .sync_mark         (sync_mark),
    .servo_track_error (servo_track_error),
    .servo_error_valid (servo_error_valid),
    .servo_sync_mark   (servo_sync_mark)
  );

  // SYNC-BLOCK BUFFER
  logic         buffer_gate_request;
  logic         smp_reg_gate_request;
  logic [7:0]   sram_csb0;
  logic         sram_web0;
  logic [8:0]   sram_addr0;
  logic [31:0]  sram_din0;
  logic [7:0]   sram_csb1;
  logic [8:0]   sram_addr1;
  logic [255:0] sram_dout1;
  logic [185:0] held_map;
  logic         track_toggle;
  logic         ack_toggle;
  logic [7:0]   reader_slot_gray;
  logic [7:0]   blocks_stored;
  logic [7:0]   overrun_count;
  logic [7:0]   lost_tracks;
  logic [7:0]   bad_id_count;
  logic [7:0]   tracks_read;
  logic         reading;

  assign write_gate_enable = buffer_gate_request | smp_reg_gate_request;

  rdc_buffer_write u_buffer_write (
    .clk_write        (clk_write),
    .clk_free         (clk_smp),
    .rst_n            (smp_rst_n),
    .hand_rst_n       (smp_hand_rst_n),
    .block_start      (block_start),
    .slot             (block_slot),
    .id_ok            (block_id_ok),
    .word             (block_word),
    .word_index       (block_word_index),
    .word_ready       (block_word_ready),
    .block_done       (block_done),
    .block_abort      (block_abort),
    .track_end        (track_end),
    .gate_request     (buffer_gate_request),
    .sram_csb0        (sram_csb0),
    .sram_web0        (sram_web0),
    .sram_addr0       (sram_addr0),
    .sram_din0        (sram_din0),
    .held_map         (held_map),
    .track_toggle     (track_toggle),
    .ack_toggle       (ack_toggle),
    .reader_slot_gray (reader_slot_gray),
    .blocks_stored    (blocks_stored),
    .overrun_count    (overrun_count),
    .lost_tracks      (lost_tracks),
    .bad_id_count     (bad_id_count)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    rdc_sram u_sram (
      .clk0  (clk_write),
      .csb0  (sram_csb0[bank]),
      .web0  (sram_web0),
      .addr0 (sram_addr0),
      .din0  (sram_din0),
      .clk1  (clk_sys),
      .csb1  (sram_csb1[bank]),
      .addr1 (sram_addr1),
      .dout1 (sram_dout1[bank*32 +: 32])
    );
  end

  rdc_buffer_read u_buffer_read (
    .clk          (clk_sys),
    .rst_n        (sys_rst_n),
    .hand_rst_n   (sys_hand_rst_n),
    .held_map     (held_map),
    .track_toggle (track_toggle),
    .ack_toggle   (ack_toggle),
    .slot_gray    (reader_slot_gray),
    .read_enable  (sys_control[0]),
    .sram_csb1    (sram_csb1),
    .sram_addr1   (sram_addr1),
    .sram_dout1   (sram_dout1),
    .sb_data      (sb_data),
    .sb_id        (sb_id),
    .sb_erasure   (sb_erasure),
    .sb_last      (sb_last),
    .sb_valid     (sb_valid),
    .sb_ready     (sb_ready),
    .tracks_read  (tracks_read),
    .reading      (reading)
  );

  // REGISTER RING PORT
  logic [7:0] reg_address;
  logic [7:0] reg_write_data;
  logic       reg_write;
  logic [7:0] reg_read_data;

  rdc_ring_node u_ring_node (
    .clk            (clk_ring),
    .rst_n          (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_write      (reg_write),
    .reg_read_data  (reg_read_data)
  );

  rdc_registers u_registers (
    .clk_ring             (clk_ring),
    .ring_rst_n           (ring_rst_n),
    .ring_smp_rst_n       (ring_smp_rst_n),
    .ring_sys_rst_n       (ring_sys_rst_n),
    .reg_address          (reg_address),
    .reg_write_data       (reg_write_data),
    .reg_write            (reg_write),
    .reg_read_data        (reg_read_data),
    .clk_smp              (clk_smp),
    .clk_smp_write        (clk_write),
    .smp_ring_rst_n       (smp_ring_rst_n),
    .smp_reg_gate_request (smp_reg_gate_request),
    .smp_control          (smp_control),
    .loop_gain            (loop_gain),
    .adapt_step           (adapt_step),
    .pilot_shift          (pilot_shift),
    .smp_status           ({5'd0, signal_lost, in_block, window_open}),
    .blocks_stored        (blocks_stored),
    .overrun_count        (overrun_count),
    .lost_tracks          (lost_tracks),
    .bad_id_count         (bad_id_count),
    .clk_sys              (clk_sys),
    .sys_ring_rst_n       (sys_ring_rst_n),
    .sys_control          (sys_control),
    .tracks_read          (tracks_read),
    .sys_status           ({7'd0, reading})
  );

  // SCAN
  // Chains are stitched in the layout flow, which drives scan_out.
  assign scan_out = 8'd0;

endmodule
