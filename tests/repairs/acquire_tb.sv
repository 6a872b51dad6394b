// Acquisition of the timing loop at the ports, judged against the blocks on tape.
`timescale 1ns / 1ps

module acquire_tb;

  localparam int SLOTS = 186;
  localparam int WORDS = 22;
  localparam int MAX_CYCLES = 800000;
  localparam int MAX_TRACKS = 32;
  localparam int ERASED = 0;
  localparam int STORED = 1;
  localparam int AFTER_RESET = 2;
  localparam int UNCHECKED = 3;

  localparam real SMP_PERIOD = 11.947;
  localparam real SYS_PERIOD = 18.518;
  localparam real RING_PERIOD = 50.0;
  localparam real ADC_DELAY = 5.4;

  // CASE FILES
  logic [8:0]  adc_file [MAX_CYCLES];
  logic [31:0] plan [5];
  logic [31:0] slot_file [MAX_TRACKS * SLOTS];
  logic [31:0] word_file [MAX_TRACKS * SLOTS * WORDS];
  string       folder;
  int          cycles;
  int          reset_fall;
  int          reset_width;
  int          figure_bits;
  int          tracks_expected;

  // PORTS
  logic        clk_smp = 1'b0;
  logic        clk_sys = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_smp_n = 1'b1;
  logic        rst_sys_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic [7:0]  adc_data = '0;
  logic        adc_gap = 1'b1;
  logic [31:0] sb_data;
  logic [7:0]  sb_id;
  logic        sb_erasure;
  logic        sb_last;
  logic        sb_valid;
  logic [15:0] servo_track_error;
  logic        servo_error_valid;
  logic        servo_sync_mark;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [7:0]  scan_out;

  always #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
  always #(SYS_PERIOD / 2.0) clk_sys = ~clk_sys;
  always #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;

  gansu_rdc dut (
    .clk_smp           (clk_smp),
    .rst_smp_n         (rst_smp_n),
    .clk_sys           (clk_sys),
    .rst_sys_n         (rst_sys_n),
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_n),
    .adc_data          (adc_data),
    .adc_gap           (adc_gap),
    .sb_data           (sb_data),
    .sb_id             (sb_id),
    .sb_erasure        (sb_erasure),
    .sb_last           (sb_last),
    .sb_valid          (sb_valid),
    .sb_ready          (1'b1),
    .servo_track_error (servo_track_error),
    .servo_error_valid (servo_error_valid),
    .servo_sync_mark   (servo_sync_mark),
    .ring_in_data      (8'd0),
    .ring_in_frame     (1'b0),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  // ERRORS
  int    errors = 0;
  string first_error = "";

  function automatic void fail(input string text);
    errors++;
    if (first_error == "")
      first_error = text;
    if (errors <= 20)
      $display("error: %s", text);
  endfunction

  // ADC DRIVER AND CLK_SMP RESET IN MID-TRACK
  // The tape runs on through the reset. Its end is the second clk_smp edge
  // after the pin rises, and reset_end is the ADC cycle after that edge.
  bit adc_start = 1'b0;
  bit adc_done = 1'b0;
  int adc_index = -1;
  int reset_end = -1;

  initial begin
    wait (adc_start);
    @(posedge clk_smp);
    for (int i = 0; i < cycles; i++) begin
      #(ADC_DELAY);
      {adc_gap, adc_data} = adc_file[i];
      adc_index = i;
      @(posedge clk_smp);
    end
    #(ADC_DELAY);
    adc_gap  = 1'b1;
    adc_data = 8'd0;
    adc_done = 1'b1;
  end

  initial begin
    wait (adc_start);
    if (reset_fall > 0) begin
      wait (adc_index == reset_fall);
      #(3.3);
      rst_smp_n = 1'b0;
      #(reset_width * 1.0);
      rst_smp_n = 1'b1;
      repeat (2) @(posedge clk_smp);
      reset_end = adc_index + 1;
      $display("clk_smp reset from cycle %0d for %0d ns, ends before cycle %0d", reset_fall, reset_width,
               reset_end);
    end
  end

  // STREAM MONITOR
  int word_count = 0;
  int tracks_seen = 0;
  int slot_errors = 0;
  bit slot_erased;
  string stored_list [MAX_TRACKS];

  function automatic bit must_store(input int track, input int slot);
    logic [31:0] entry;
    entry = slot_file[track * SLOTS + slot];
    case (int'(entry[31:28]))
      STORED:      return 1'b1;
      AFTER_RESET: return reset_end >= 0 && int'(entry[27:0]) - reset_end >= 2 * figure_bits;
      default:     return 1'b0;
    endcase
  endfunction

  function automatic void judge_slot(input int track, input int slot);
    int kind;
    kind = int'(slot_file[track * SLOTS + slot][31:28]);
    if (slot_erased) begin
      if (must_store(track, slot))
        fail($sformatf("track %0d slot %0d streamed as an erasure, though its block is on tape%s", track, slot,
                       kind == AFTER_RESET ? $sformatf(" %0d bits after the reset's end",
                                                       (int'(slot_file[track * SLOTS + slot][27:0]) - reset_end) / 2)
                                           : ""));
    end else begin
      stored_list[track] = $sformatf("%s %0d", stored_list[track], slot);
      if (kind == UNCHECKED)
        ;
      else if (kind == ERASED)
        fail($sformatf("track %0d slot %0d stored, though no block of that slot is on tape in the track", track, slot));
      else if (slot_errors != 0)
        fail($sformatf("track %0d slot %0d stored with %0d of %0d words differing from the tape", track, slot,
                       slot_errors, WORDS));
    end
  endfunction

  always @(posedge clk_sys) begin
    if (sb_valid === 1'b1 && adc_start) begin
      int track;
      int slot;
      int word;
      track = word_count / (SLOTS * WORDS);
      slot  = word_count / WORDS % SLOTS;
      word  = word_count % WORDS;
      if (track >= tracks_expected) begin
        fail($sformatf("a word of track %0d streamed, though the tape has %0d tracks to stream", track,
                       tracks_expected));
      end else begin
        if (sb_id !== 8'(slot) || sb_last !== (word == WORDS - 1))
          fail($sformatf("track %0d word %0d: sb_id %0d, sb_last %b", track, word_count, sb_id, sb_last));
        if (word == 0) begin
          slot_errors = 0;
          slot_erased = sb_erasure;
        end
        if (sb_erasure !== slot_erased)
          fail($sformatf("track %0d slot %0d: sb_erasure changes within the slot", track, slot));
        if (!sb_erasure && sb_data !== word_file[(track * SLOTS + slot) * WORDS + word])
          slot_errors++;
        if (word == WORDS - 1)
          judge_slot(track, slot);
        if (slot == SLOTS - 1 && word == WORDS - 1) begin
          tracks_seen++;
          $display("track %0d streamed, slots stored:%s", track, stored_list[track]);
        end
      end
      word_count++;
    end
  end

  // MAIN
  initial begin
    if (!$value$plusargs("folder=%s", folder))
      folder = ".";
    plan[0] = '0;
    $readmemh({folder, "/acquire.plan.hex"}, plan);
    $readmemh({folder, "/acquire.adc.hex"}, adc_file);
    $readmemh({folder, "/acquire.slot.hex"}, slot_file);
    $readmemh({folder, "/acquire.word.hex"}, word_file);
    cycles          = int'(plan[0]);
    reset_fall      = int'(plan[1]);
    reset_width     = int'(plan[2]);
    figure_bits     = int'(plan[3]);
    tracks_expected = int'(plan[4]);
    if (cycles <= 0 || cycles > MAX_CYCLES || tracks_expected <= 0 || tracks_expected > MAX_TRACKS)
      $fatal(1, "FAIL acquire_tb: no case in %s", folder);
    for (int i = 0; i < MAX_TRACKS; i++)
      stored_list[i] = "";

    // Gated flops see no clock in reset, so the reset nets must fall: a first pulse sets the
    // synchronizers, the second resets the design.
    #(5.0);
    {rst_smp_n, rst_sys_n, rst_ring_n} = 3'b000;
    #(100.0);
    {rst_smp_n, rst_sys_n, rst_ring_n} = 3'b111;
    #(250.0);
    {rst_smp_n, rst_sys_n, rst_ring_n} = 3'b000;
    #(300.0);
    {rst_smp_n, rst_sys_n, rst_ring_n} = 3'b111;
    repeat (4) @(posedge clk_smp);
    adc_start = 1'b1;

    wait (adc_done);
    fork
      wait (tracks_seen == tracks_expected);
      #(2.0 * SLOTS * WORDS * SYS_PERIOD + 20000.0);
    join_any
    disable fork;
    repeat (2000) @(posedge clk_sys);

    if (reset_fall > 0 && reset_end < 0)
      fail("the clk_smp reset never ended");
    if (tracks_seen != tracks_expected)
      fail($sformatf("%0d tracks streamed, %0d expected", tracks_seen, tracks_expected));
    if (errors != 0)
      $fatal(1, "FAIL acquire_tb: %0d errors, first: %s", errors, first_error);
    $display("PASS acquire_tb: %0d tracks as on tape", tracks_seen);
    $finish;
  end

endmodule
