`timescale 1ns/1ps

module deframer_loss_tb;

  // FORMAT AND FILE LIMITS
  localparam int SLOTS        = 186;
  localparam int WORDS        = 22;
  localparam int TRACK_WORDS  = SLOTS * WORDS;
  localparam int ADC_DEPTH    = 1 << 18;
  localparam int STREAM_DEPTH = 1 << 17;
  localparam int MAX_TRACKS   = 24;
  localparam int PRINT_LIMIT  = 8;

  localparam real SMP_PERIOD  = 11.947;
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
  logic        sb_ready = 1'b1;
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
    .sb_ready          (sb_ready),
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
  initial begin
    #1.0;
    forever #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    #3.1;
    forever #(SYS_PERIOD / 2.0) clk_sys = ~clk_sys;
  end

  initial begin
    #7.7;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  // TAPE FILES
  string       folder = "build/repairs/deframer_loss/tape";
  logic [11:0] adc_file    [ADC_DEPTH];
  logic [47:0] stream_file [STREAM_DEPTH];
  logic [31:0] meta        [4];
  int          adc_cycles;
  int          stream_length;
  int          readout_cycles;
  int          tracks;

  // Blocks of interest: track, slot, whether the loss cuts the block, description
  int    block_count = 0;
  int    block_track [$];
  int    block_slot  [$];
  bit    block_cut   [$];
  string block_text  [$];

  task automatic load_tape();
    int    file;
    int    track;
    int    slot;
    int    cut;
    int    spaces;
    string line;
    string text;

    meta[3] = '0;
    $readmemh({folder, "/meta.hex"}, meta);
    adc_cycles     = int'(meta[0]);
    stream_length  = int'(meta[1]);
    readout_cycles = int'(meta[2]);
    tracks         = int'(meta[3]);
    if (tracks < 1 || tracks > MAX_TRACKS || adc_cycles >= ADC_DEPTH || stream_length >= STREAM_DEPTH
        || stream_length != tracks * TRACK_WORDS)
      $fatal(1, "FAIL deframer_loss_tb: %s/meta.hex is missing or gives sizes the bench cannot hold", folder);

    // A marker one line past each file shows whether it was read in full.
    adc_file[adc_cycles - 1] = 12'hE00;
    adc_file[adc_cycles]     = 12'hE00;
    $readmemh({folder, "/adc.hex"}, adc_file);
    if (adc_file[adc_cycles - 1][11:9] != 3'd0 || adc_file[adc_cycles][11:9] == 3'd0)
      $fatal(1, "FAIL deframer_loss_tb: %s/adc.hex does not hold %0d samples", folder, adc_cycles);
    stream_file[stream_length - 1] = 48'hF000_0000_0000;
    stream_file[stream_length]     = 48'hF000_0000_0000;
    $readmemh({folder, "/stream.hex"}, stream_file);
    if (stream_file[stream_length - 1][47:44] != 4'h0 || stream_file[stream_length][47:44] == 4'h0)
      $fatal(1, "FAIL deframer_loss_tb: %s/stream.hex does not hold %0d words", folder, stream_length);

    file = $fopen({folder, "/blocks.txt"}, "r");
    if (file == 0)
      $fatal(1, "FAIL deframer_loss_tb: no %s/blocks.txt", folder);
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %d %d", track, slot, cut) != 3 || track >= tracks || slot >= SLOTS)
        $fatal(1, "FAIL deframer_loss_tb: bad line in blocks.txt: %s", line);

      // The description follows the third space, and the line ends with a newline.
      spaces = 0;
      for (int i = 0; i < line.len() && spaces < 3; i++)
        if (line[i] == " ") begin
          spaces++;
          text = line.substr(i + 1, line.len() - 2);
        end
      block_track.push_back(track);
      block_slot.push_back(slot);
      block_cut.push_back(cut != 0);
      block_text.push_back(text);
      block_count++;
    end
    $fclose(file);
    if (block_count == 0)
      $fatal(1, "FAIL deframer_loss_tb: blocks.txt names no block");
  endtask

  // ADC DRIVER
  bit adc_start = 1'b0;
  bit adc_done = 1'b0;

  initial begin
    wait (adc_start);
    @(posedge clk_smp);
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
  int words_seen = 0;
  int mismatches = 0;
  bit slot_erased [MAX_TRACKS][SLOTS];
  bit slot_wrong  [MAX_TRACKS][SLOTS];

  always @(posedge clk_sys) begin
    if (sb_valid && sb_ready) begin
      if (words_seen >= stream_length) begin
        mismatches++;
        if (mismatches <= PRINT_LIMIT)
          $display("MISMATCH word %0d beyond the %0d expected", words_seen, stream_length);
      end else begin
        automatic logic [47:0] expected = stream_file[words_seen];
        automatic int track = words_seen / TRACK_WORDS;
        automatic int slot = (words_seen % TRACK_WORDS) / WORDS;
        if ({sb_id, sb_erasure, sb_last, sb_data} !== {expected[43:36], expected[33:0]}) begin
          mismatches++;
          slot_wrong[track][slot] = 1'b1;
          if (sb_erasure && !expected[33])
            slot_erased[track][slot] = 1'b1;
          if (mismatches <= PRINT_LIMIT)
            $display("MISMATCH track %0d slot %0d word %0d: id %0d erasure %0b last %0b data %08x, expected %011x",
                     track, slot, (words_seen % TRACK_WORDS) % WORDS, sb_id, sb_erasure, sb_last, sb_data,
                     {expected[43:36], 2'b00, expected[33:0]});
        end
      end
      words_seen++;
    end
  end

  // RUN
  initial begin
    int lost;
    int kept;
    if ($value$plusargs("folder=%s", folder)) begin
    end
    load_tape();

    // Flops behind a closed gate are reset only by a falling reset net. A first pulse takes
    // the synchronized resets high from any start state, and the second one resets the design.
    for (int pulse = 0; pulse < 2; pulse++) begin
      #5.0;
      rst_smp_n  = 1'b0;
      rst_sys_n  = 1'b0;
      rst_ring_n = 1'b0;
      #300.0;
      rst_ring_n = 1'b1;
      rst_sys_n  = 1'b1;
      rst_smp_n  = 1'b1;
      #300.0;
    end
    repeat (8) @(posedge clk_ring);
    adc_start = 1'b1;

    wait (adc_done);
    fork
      wait (words_seen >= stream_length);
      #(2.0 * readout_cycles * SYS_PERIOD);
    join_any
    disable fork;
    repeat (64) @(posedge clk_sys);

    // A block that ends before the loss must be stored with its data, and one that the loss
    // cuts must stream as an erasure. The stream file holds both outcomes.
    lost = 0;
    kept = 0;
    for (int i = 0; i < block_count; i++) begin
      automatic int    track = block_track[i];
      automatic int    slot = block_slot[i];
      automatic string where = $sformatf("track %0d slot %0d, %s", track, slot, block_text[i]);
      if (words_seen < (track + 1) * TRACK_WORDS) begin
        $display("LOST %s: the track did not stream", where);
        lost++;
      end else if (block_cut[i] && slot_wrong[track][slot]) begin
        $display("KEPT %s: not streamed as an erasure", where);
        kept++;
      end else if (block_cut[i]) begin
        $display("erased %s: streamed as an erasure", where);
      end else if (slot_erased[track][slot]) begin
        $display("LOST %s: streamed as an erasure", where);
        lost++;
      end else if (slot_wrong[track][slot]) begin
        $display("LOST %s: streamed with other data", where);
        lost++;
      end else begin
        $display("stored %s: stored with its data", where);
      end
    end

    $display("stream: %0d of %0d words, %0d mismatches; %0d blocks lost and %0d kept of %0d blocks of interest",
             words_seen, stream_length, mismatches, lost, kept, block_count);
    if (words_seen == stream_length && mismatches == 0 && lost == 0 && kept == 0)
      $display("PASS deframer_loss_tb");
    else
      $display("FAIL deframer_loss_tb");
    $finish;
  end

endmodule
