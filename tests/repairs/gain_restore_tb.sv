`timescale 1ns/1ps

// Top-level bench of loud, weak and nominal tracks from reset, registers at reset values.
module gain_restore_tb;

  localparam int SLOTS       = 186;
  localparam int WORDS       = 22;
  localparam int TRACK_WORDS = SLOTS * WORDS;
  localparam int ADC_DEPTH   = 1 << 18;
  localparam int MAX_TRACKS  = 16;

  localparam real SYS_PERIOD  = 18.518;
  localparam real RING_PERIOD = 50.0;
  localparam real ADC_DELAY   = 5.4;

  // PORTS
  logic        clk_smp = 1'b0;
  logic        clk_sys = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_smp_n = 1'b1;
  logic        rst_sys_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic [7:0]  adc_data = 8'd0;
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

  // CLOCKS
  real smp_period = 11.947;

  initial begin
    if ($value$plusargs("period_ns=%f", smp_period)) begin
    end
    #1.0;
    forever begin
      #(smp_period / 2.0) clk_smp = 1'b1;
      #(smp_period / 2.0) clk_smp = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(SYS_PERIOD / 2.0) clk_sys = 1'b1;
      #(SYS_PERIOD / 2.0) clk_sys = 1'b0;
    end
  end

  initial begin
    #7.7;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // TAPE FILES
  // The last line of each file and the word after it are marked with a value that no line
  // holds, so a file that is short or long by a line is found.
  logic [11:0] adc_file [ADC_DEPTH + 1];
  logic [47:0] stream_file [MAX_TRACKS * TRACK_WORDS + 1];
  logic [31:0] meta [4];
  int          adc_cycles;
  int          tracks;
  int          tail_cycles;
  string       folder = "";
  bit          loaded = 1'b0;

  // VERDICT LINES
  task automatic stop_failed(input string message);
    $display("FAIL gain_restore_tb %s: %s", folder, message);
    $display("BENCH FAIL");
    $fatal(1, "%s", message);
  endtask

  initial begin
    if (!$value$plusargs("folder=%s", folder))
      stop_failed("no +folder");
    for (int i = 0; i < 4; i++)
      meta[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "/tape.meta.hex"}, meta);
    adc_cycles  = int'(meta[0]);
    tracks      = int'(meta[1]);
    tail_cycles = int'(meta[2]);
    if (meta[3] != 32'hFFFF_FFFF || adc_cycles <= 0 || adc_cycles > ADC_DEPTH
        || tracks <= 0 || tracks > MAX_TRACKS || tail_cycles <= 0 || tail_cycles > 1000000)
      stop_failed("tape.meta.hex does not hold three figures in range");
    adc_file[adc_cycles - 1] = 12'hFFF;
    adc_file[adc_cycles]     = 12'hFFF;
    stream_file[tracks * TRACK_WORDS - 1] = 48'hFFFF_FFFF_FFFF;
    stream_file[tracks * TRACK_WORDS]     = 48'hFFFF_FFFF_FFFF;
    $readmemh({folder, "/tape.adc.hex"}, adc_file);
    $readmemh({folder, "/tape.stream.hex"}, stream_file);
    if (adc_file[adc_cycles - 1] === 12'hFFF || adc_file[adc_cycles] !== 12'hFFF)
      stop_failed($sformatf("tape.adc.hex does not hold %0d lines", adc_cycles));
    if (stream_file[tracks * TRACK_WORDS - 1] === 48'hFFFF_FFFF_FFFF
        || stream_file[tracks * TRACK_WORDS] !== 48'hFFFF_FFFF_FFFF)
      stop_failed($sformatf("tape.stream.hex does not hold %0d tracks", tracks));
    loaded = 1'b1;
  end

  // RESET AND ADC DRIVER
  bit adc_done = 1'b0;

  // Flops behind closed gates see no clock in reset, so their reset net must fall. The first
  // pulse takes the synchronizer outputs high from any start state, the second resets the design.
  initial begin
    wait (loaded);
    #(5.0);
    {rst_smp_n, rst_sys_n, rst_ring_n} = 3'b000;
    #(100.0);
    {rst_smp_n, rst_sys_n, rst_ring_n} = 3'b111;
    #(250.0);
    {rst_smp_n, rst_sys_n, rst_ring_n} = 3'b000;
    #(300.0);
    {rst_smp_n, rst_sys_n, rst_ring_n} = 3'b111;
    repeat (40) @(posedge clk_smp);
    for (int i = 0; i < adc_cycles; i++) begin
      #(ADC_DELAY);
      {adc_gap, adc_data} = adc_file[i][8:0];
      @(posedge clk_smp);
    end
    #(ADC_DELAY);
    adc_gap  = 1'b1;
    adc_data = 8'd0;
    adc_done = 1'b1;
  end

  // STREAM CHECKER
  // Bit 44 of an expected word marks a word that is not checked. A checked block counts as
  // stored when its 22 words equal the expected ones, and a slot without a block must
  // stream as an erasure.
  int words_seen = 0;
  int checked_blocks [MAX_TRACKS];
  int stored_blocks [MAX_TRACKS];
  int wrong_erasures [MAX_TRACKS];
  int stored_slots [MAX_TRACKS];
  bit slot_checked = 1'b0;
  bit slot_good = 1'b1;

  initial
    for (int t = 0; t < MAX_TRACKS; t++) begin
      checked_blocks[t] = 0;
      stored_blocks[t]  = 0;
      wrong_erasures[t] = 0;
      stored_slots[t]   = 0;
    end

  always @(posedge clk_sys) begin
    if (sb_valid) begin
      int          track;
      int          offset;
      logic [47:0] expected;

      track    = words_seen / TRACK_WORDS;
      offset   = words_seen % TRACK_WORDS;
      expected = track < tracks ? stream_file[words_seen] : 48'h1000_0000_0000;
      if (offset % WORDS == 0) begin
        slot_checked = !expected[44] && !expected[33];
        slot_good    = 1'b1;
      end
      if (!expected[44] && {sb_id, 2'b00, sb_erasure, sb_last, sb_data} !== expected[43:0])
        slot_good = 1'b0;
      if (sb_last && track < MAX_TRACKS) begin
        if (!sb_erasure)
          stored_slots[track]++;
        if (slot_checked) begin
          checked_blocks[track]++;
          if (slot_good)
            stored_blocks[track]++;
        end else if (!expected[44] && !slot_good) begin
          wrong_erasures[track]++;
        end
      end
      words_seen++;
    end
  end

  // VERDICT
  initial begin
    int missed;

    wait (adc_done);
    repeat (tail_cycles) @(posedge clk_sys);
    missed = 0;
    for (int t = 0; t < tracks; t++) begin
      if (checked_blocks[t] > 0 || wrong_erasures[t] > 0)
        $display("track %0d: %0d slots stored, %0d of %0d checked blocks with their data, %0d empty slots not erased",
                 t, stored_slots[t], stored_blocks[t], checked_blocks[t], wrong_erasures[t]);
      else
        $display("track %0d: %0d slots stored, not checked", t, stored_slots[t]);
      missed += checked_blocks[t] - stored_blocks[t] + wrong_erasures[t];
    end
    if (words_seen != tracks * TRACK_WORDS)
      stop_failed($sformatf("%0d words streamed for %0d tracks", words_seen, tracks));
    if (missed > 0)
      stop_failed($sformatf("%0d checked slots wrong", missed));
    $display("PASS gain_restore_tb %s", folder);
    $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    wait (loaded);
    #(2.0 * (adc_cycles * smp_period + tail_cycles * SYS_PERIOD) + 1.0e5);
    stop_failed("watchdog, the tape did not end");
  end

endmodule
