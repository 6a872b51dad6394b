// Pilot window-close latency and one-cycle events at strobe spacings 1, 2 and 3.
`timescale 1ns / 1ps

module pilot_latency_tb;

  localparam int WINDOW_BITS = 1800;
  localparam int LATENCY_LIMIT = 8;
  localparam int DRAIN_CYCLES = 256;
  localparam int TRACK_BITS = 3800;
  localparam int PREAMBLE_BITS = 200;
  localparam int BLOCKS_PER_TRACK = 4;
  localparam logic [15:0] SYNC_PATTERN = 16'hE3B4;

  // CLOCKS
  logic clk_smp = 1'b0;
  logic clk_bit;
  logic gate_latch;
  logic rst_n = 1'b1;

  always #5.9735 clk_smp = ~clk_smp;

  logic              strobe = 1'b0;
  logic              strobe_delayed = 1'b0;
  logic              window_open = 1'b0;
  logic signed [1:0] decision = '0;
  logic signed [9:0] y = '0;
  logic signed [9:0] residual = '0;

  // Behavioural integrated clock gate: the latch is open while the clock is low.
  always_latch begin
    if (!clk_smp) begin
      gate_latch = strobe;
    end
  end

  assign clk_bit = clk_smp & gate_latch;

  // DESIGN
  logic        detected_bit;
  logic        detected_valid;
  logic        sync_mark;
  logic        block_start;
  logic [7:0]  slot;
  logic        id_ok;
  logic [31:0] word;
  logic [4:0]  word_index;
  logic        word_ready;
  logic        block_done;
  logic        block_abort;
  logic        in_block;
  logic        signal_lost;
  logic [15:0] servo_track_error;
  logic        servo_error_valid;
  logic        servo_sync_mark;

  rdc_viterbi u_viterbi (
    .clk       (clk_bit),
    .rst_n     (rst_n),
    .y         (y),
    .bit_out   (detected_bit),
    .bit_valid (detected_valid)
  );

  rdc_deframer u_deframer (
    .clk            (clk_bit),
    .rst_n          (rst_n),
    .bit_in         (detected_bit),
    .bit_valid      (detected_valid),
    .decision       (decision),
    .window_open    (window_open),
    .loop_locked    (1'b1),
    .strobe_delayed (strobe_delayed),
    .sync_mark      (sync_mark),
    .block_start    (block_start),
    .slot           (slot),
    .id_ok          (id_ok),
    .word           (word),
    .word_index     (word_index),
    .word_ready     (word_ready),
    .block_done     (block_done),
    .block_abort    (block_abort),
    .in_block       (in_block),
    .signal_lost    (signal_lost)
  );

  rdc_pilot u_pilot (
    .clk_bit           (clk_bit),
    .clk_free          (clk_smp),
    .rst_n             (rst_n),
    .residual          (residual),
    .window_open       (window_open),
    .strobe_delayed    (strobe_delayed),
    .output_shift      (5'd5),
    .sync_mark         (sync_mark),
    .servo_track_error (servo_track_error),
    .servo_error_valid (servo_error_valid),
    .servo_sync_mark   (servo_sync_mark)
  );

  // TAPE
  // Coded bits of one track: preamble of ones, whole sync blocks, and the
  // first 400 bits of one more block, which the end of the window cuts.
  bit          coded [$];
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state >> 8;
  endfunction

  task automatic add_block(input int number);
    logic [7:0] bytes [90];
    bit         data [$];
    bytes[0] = SYNC_PATTERN[15:8];
    bytes[1] = SYNC_PATTERN[7:0];
    bytes[2] = 8'(number % 186);
    bytes[3] = 8'(number / 186);
    bytes[4] = bytes[2] ^ bytes[3];
    for (int i = 5; i < 90; i++) begin
      bytes[i] = 8'(next_random());
    end
    for (int i = 0; i < 90; i++) begin
      for (int j = 7; j >= 0; j--) begin
        data.push_back(bytes[i][j]);
      end
    end
    for (int group = 0; group < 30; group++) begin
      coded.push_back(1'(next_random()));
      for (int i = 0; i < 24; i++) begin
        coded.push_back(data[24 * group + i]);
      end
    end
  endtask

  task automatic build_track(input int first_block);
    coded.delete();
    for (int i = 0; i < PREAMBLE_BITS; i++) begin
      coded.push_back(1'b1);
    end
    for (int b = 0; b < BLOCKS_PER_TRACK + 1; b++) begin
      add_block(first_block + b);
    end
    while (coded.size() > TRACK_BITS) begin
      void'(coded.pop_back());
    end
  endtask

  // CHECKS
  int expected_windows;
  int expected_blocks;
  int expected_cut;
  int valid_cycles [$];
  int latencies [$];
  int pulses [7];
  int high_run [7];
  int long_pulses;
  int words_in_block;
  int short_blocks;
  logic [6:0] events;
  string names [7] = '{"sync_mark", "block_start", "word_ready", "block_done", "block_abort",
                       "servo_error_valid", "servo_sync_mark"};

  // STIMULUS
  // The bench keeps its own window count to know which strobe edge closes
  // a pilot window, and records the cycle of that edge.
  bit   level_older;
  bit   level_old;
  int   cycle;
  int   window_count;
  int   close_edges [$];
  int   spacing;
  int   spacing_mode;
  real  pilot_phase;

  task automatic strobe_bit(input bit has_signal, input bit coded_bit);
    bit level;
    for (int i = 0; i < spacing - 1; i++) begin
      @(posedge clk_smp);
      #1;
      strobe_delayed = strobe;
      strobe = 1'b0;
    end
    @(posedge clk_smp);
    #1;
    strobe_delayed = strobe;
    strobe = 1'b1;
    level = level_older ^ coded_bit;
    if (!has_signal) begin
      y = '0;
    end else if (!coded_bit) begin
      y = '0;
    end else begin
      y = level ? 10'sd256 : -10'sd256;
    end
    level_older = level_old;
    level_old = level;
    decision = (y == 0) ? 2'sd0 : (y > 0 ? 2'sd1 : -2'sd1);
    pilot_phase = pilot_phase + 1.0;
    residual = 10'($rtoi(24.0 * $sin(6.283185307 * pilot_phase / 90.0)));
    if (window_open) begin
      window_count++;
      if (window_count == WINDOW_BITS) begin
        close_edges.push_back(cycle + 1);
        window_count = 0;
      end
    end else begin
      window_count = 0;
    end
    if (spacing_mode == 0) begin
      spacing = 1 + int'(next_random() % 3);
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk_smp);
      #1;
      strobe_delayed = strobe;
      strobe = 1'b0;
    end
  endtask

  // Sends one track with the given spacing. The read window falls
  // close_offset cycles after the strobe edge that closes the second pilot
  // window; stall_after_close holds the strobes off for 20 cycles after the
  // first close, as a stopped bit-rate gate would.
  task automatic send_track(input int mode, input int first_block, input int close_offset,
                            input bit stall_after_close);
    spacing_mode = mode;
    spacing = (mode == 0) ? 2 : mode;
    build_track(first_block);
    @(posedge clk_smp);
    #1;
    window_open = 1'b1;
    for (int i = 0; i < coded.size(); i++) begin
      strobe_bit(1'b1, coded[i]);
      if (stall_after_close && close_edges.size() == expected_windows + 1 && window_count == 0) begin
        idle(20);
      end
      if (i == 2 * WINDOW_BITS - 1) begin
        idle(close_offset);
        window_open = 1'b0;
        break;
      end
    end
    expected_windows += 2;
    repeat (DRAIN_CYCLES / spacing) begin
      strobe_bit(1'b0, 1'b0);
    end
    idle(200);
    expected_blocks += BLOCKS_PER_TRACK;
    expected_cut += 1;
  endtask

  assign events = {servo_sync_mark, servo_error_valid, block_abort, block_done, word_ready,
                   block_start, sync_mark};

  always @(posedge clk_smp) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk_smp) begin
    if (rst_n) begin
      for (int e = 0; e < 7; e++) begin
        if (events[e]) begin
          if (high_run[e] == 0) begin
            pulses[e]++;
          end
          high_run[e]++;
          if (high_run[e] == 2) begin
            long_pulses++;
            $display("FAIL %s high for more than one cycle at cycle %0d (spacing mode %0d)",
                     names[e], cycle, spacing_mode);
          end
        end else begin
          high_run[e] = 0;
        end
      end
      if (servo_error_valid) begin
        valid_cycles.push_back(cycle);
      end
      if (block_start) begin
        words_in_block = 0;
      end
      if (word_ready) begin
        words_in_block++;
      end
      if (block_done && words_in_block != 22) begin
        short_blocks++;
        $display("FAIL block done after %0d words at cycle %0d", words_in_block, cycle);
      end
    end
  end

  // RUN
  int failures;

  initial begin
    failures = 0;
    cycle = 0;
    expected_windows = 0;
    expected_blocks = 0;
    expected_cut = 0;
    long_pulses = 0;
    short_blocks = 0;
    window_count = 0;
    pilot_phase = 0.0;
    level_old = 1'b0;
    level_older = 1'b0;
    #2 rst_n = 1'b0;
    repeat (3) @(posedge clk_smp);
    rst_n = 1'b1;

    send_track(1, 0, 2, 1'b0);
    send_track(2, 10, 2, 1'b1);
    send_track(3, 20, 1, 1'b0);
    send_track(0, 30, 5, 1'b1);

    // One window cut by the read window gives no output.
    spacing_mode = 2;
    spacing = 2;
    @(posedge clk_smp);
    #1;
    window_open = 1'b1;
    repeat (WINDOW_BITS - 10) begin
      strobe_bit(1'b1, 1'b1);
    end
    window_open = 1'b0;
    repeat (DRAIN_CYCLES / spacing) begin
      strobe_bit(1'b0, 1'b0);
    end
    idle(200);

    // LATENCY
    if (valid_cycles.size() != close_edges.size() || close_edges.size() != expected_windows) begin
      $display("FAIL %0d window closes, %0d expected, %0d servo_error_valid pulses",
               close_edges.size(), expected_windows, valid_cycles.size());
      failures++;
    end
    for (int i = 0; i < valid_cycles.size() && i < close_edges.size(); i++) begin
      latencies.push_back(valid_cycles[i] - close_edges[i]);
    end
    foreach (latencies[i]) begin
      if (latencies[i] != latencies[0] || latencies[i] > LATENCY_LIMIT || latencies[i] < 1) begin
        $display("FAIL window %0d latency %0d cycles, first window %0d", i, latencies[i], latencies[0]);
        failures++;
      end
    end
    if (latencies.size() > 0) begin
      $display("pilot latency %0d cycles from the closing strobe edge over %0d windows",
               latencies[0], latencies.size());
    end

    // EVENT COUNTS
    if (pulses[0] != expected_blocks + expected_cut || pulses[1] != expected_blocks + expected_cut
        || pulses[3] != expected_blocks || pulses[4] != expected_cut || pulses[6] != pulses[0]) begin
      failures++;
      $display("FAIL event counts differ from the tape");
    end
    foreach (names[e]) begin
      $display("%s: %0d pulses", names[e], pulses[e]);
    end
    failures += long_pulses + short_blocks;

    if (failures != 0) begin
      $fatal(1, "FAIL pilot_latency_tb: %0d failures", failures);
    end
    $display("PASS pilot_latency_tb");
    $finish;
  end

endmodule
