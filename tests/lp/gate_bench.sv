`timescale 1ns/1ps

// Two copies of the low-power build on the same inputs, the second with its read-side clock gates forced open.
module gate_bench;

  // FORMAT
  localparam int SLOTS       = 186;
  localparam int WORDS       = 22;
  localparam int TRACK_WORDS = SLOTS * WORDS;
  localparam int DRAIN       = 256;

  // CASE FILE LIMITS
  localparam int ADC_DEPTH    = 1 << 20;
  localparam int STREAM_DEPTH = 1 << 17;
  localparam int META_DEPTH   = 16;
  localparam int MAX_TRACKS   = 24;
  localparam int PRINT_LIMIT  = 8;

  // RING
  localparam logic [5:0] NODE      = 6'h11;
  localparam logic [1:0] CMD_WRITE = 2'b01;
  localparam logic [1:0] CMD_READ  = 2'b10;

  localparam logic [7:0] REG_SMP_CONTROL   = 8'h10;
  localparam logic [7:0] REG_SYS_CONTROL   = 8'h20;
  localparam logic [7:0] REG_OVERRUN_COUNT = 8'h32;
  localparam logic [7:0] REG_LOST_TRACKS   = 8'h33;
  localparam logic [7:0] REG_TRACKS_READ   = 8'h38;
  localparam logic [7:0] REG_SYS_STATUS    = 8'h39;
  localparam logic [7:0] REG_ERASED_SLOTS  = 8'h3A;

  localparam logic [7:0] SMP_CONTROL_RESET = 8'h03;

  // GATE LIMITS
  localparam int IDLE_SPAN_MIN = 1000;   // clk_sys cycles, workload run
  localparam int FINISH_LIMIT  = 64;     // clk_sys cycles from rst_smp_n low to sb_last

  // The smp reset reaches the reader through the two-flop hand_ready synchronizer, so with
  // sb_ready high up to three more words of the block leave with their data.
  localparam int SYNC_WORDS = 3;

  // PORTS
  logic       clk_smp = 1'b0;
  logic       clk_sys = 1'b0;
  logic       clk_ring = 1'b0;
  logic       rst_smp_n = 1'b1;
  logic       rst_sys_n = 1'b1;
  logic       rst_ring_n = 1'b1;
  logic [7:0] adc_data = 8'd0;
  logic       adc_gap = 1'b1;
  logic       sb_ready = 1'b0;
  logic [7:0] ring_in_data = 8'd0;
  logic       ring_in_frame = 1'b0;

  logic [31:0] gated_sb_data;
  logic [7:0]  gated_sb_id;
  logic        gated_sb_erasure;
  logic        gated_sb_last;
  logic        gated_sb_valid;
  logic [15:0] gated_servo_track_error;
  logic        gated_servo_error_valid;
  logic        gated_servo_sync_mark;
  logic [7:0]  gated_ring_out_data;
  logic        gated_ring_out_frame;
  logic [7:0]  gated_scan_out;

  logic [31:0] forced_sb_data;
  logic [7:0]  forced_sb_id;
  logic        forced_sb_erasure;
  logic        forced_sb_last;
  logic        forced_sb_valid;
  logic [15:0] forced_servo_track_error;
  logic        forced_servo_error_valid;
  logic        forced_servo_sync_mark;
  logic [7:0]  forced_ring_out_data;
  logic        forced_ring_out_frame;
  logic [7:0]  forced_scan_out;

  gansu_rdc gated (
    .clk_smp           (clk_smp),
    .rst_smp_n         (rst_smp_n),
    .clk_sys           (clk_sys),
    .rst_sys_n         (rst_sys_n),
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_n),
    .adc_data          (adc_data),
    .adc_gap           (adc_gap),
    .sb_data           (gated_sb_data),
    .sb_id             (gated_sb_id),
    .sb_erasure        (gated_sb_erasure),
    .sb_last           (gated_sb_last),
    .sb_valid          (gated_sb_valid),
    .sb_ready          (sb_ready),
    .servo_track_error (gated_servo_track_error),
    .servo_error_valid (gated_servo_error_valid),
    .servo_sync_mark   (gated_servo_sync_mark),
    .ring_in_data      (ring_in_data),
    .ring_in_frame     (ring_in_frame),
    .ring_out_data     (gated_ring_out_data),
    .ring_out_frame    (gated_ring_out_frame),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (gated_scan_out)
  );

  gansu_rdc forced (
    .clk_smp           (clk_smp),
    .rst_smp_n         (rst_smp_n),
    .clk_sys           (clk_sys),
    .rst_sys_n         (rst_sys_n),
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_n),
    .adc_data          (adc_data),
    .adc_gap           (adc_gap),
    .sb_data           (forced_sb_data),
    .sb_id             (forced_sb_id),
    .sb_erasure        (forced_sb_erasure),
    .sb_last           (forced_sb_last),
    .sb_valid          (forced_sb_valid),
    .sb_ready          (sb_ready),
    .servo_track_error (forced_servo_track_error),
    .servo_error_valid (forced_servo_error_valid),
    .servo_sync_mark   (forced_servo_sync_mark),
    .ring_in_data      (ring_in_data),
    .ring_in_frame     (ring_in_frame),
    .ring_out_data     (forced_ring_out_data),
    .ring_out_frame    (forced_ring_out_frame),
    .scan_en           (1'b1),
    .test_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (forced_scan_out)
  );

  // FORCED COPY
  // The front and bit gates of the clk_smp side are functional clock enables (the drain window
  // and the bit strobe), so forcing them open changes the channel's outputs. They are given their
  // enables back in the forced copy, which leaves the write gate and the nine read-side gates open.
  // The force acts on the cell's latch input, since a force on a port can reach scan_en itself.
  initial begin
    force forced.u_gate_front.u_cell.SCE_GATE = !forced.u_gate_front.u_cell.GATE;
    force forced.u_gate_bit.u_cell.SCE_GATE = !forced.u_gate_bit.u_cell.GATE;
  end

  // RUN SETTINGS
  string run_name = "workload";
  string case_name = "";
  string case_dir = "build/gansu_rdc_lp/source/tests/cases";
  real   smp_period = 11.947;
  real   sys_period = 18.518;
  real   ring_period = 50.0;
  real   adc_delay = 5.4;
  real   ready_delay = 4.0;
  real   ring_delay = 10.0;
  int    reset_slot = 3;                 // resets fall in a block at this slot or later
  int    case_words = 0;                 // leading words of the port compared with the case
  bit    comparing = 1'b0;
  int    sys_cycle = 0;
  int    smp_reset_cycle = -1;

  // CLOCKS
  initial begin
    #1.0;
    forever begin
      #(smp_period / 2.0) clk_smp = 1'b1;
      #(smp_period / 2.0) clk_smp = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(sys_period / 2.0) clk_sys = 1'b1;
      #(sys_period / 2.0) clk_sys = 1'b0;
    end
  end

  initial begin
    #7.7;
    forever #(ring_period / 2.0) clk_ring = ~clk_ring;
  end

  // VERDICTS
  int failures = 0;

  task automatic check(input bit passed, input string name, input string detail);
    $display("%s %s %s: %s", passed ? "PASS" : "FAIL", run_name, name, detail);
    if (!passed)
      failures++;
  endtask

  // CASE FILES
  logic [11:0] adc_file    [ADC_DEPTH];
  logic [47:0] stream_file [STREAM_DEPTH];
  logic [35:0] meta        [META_DEPTH];

  int adc_cycles = 0;
  int stream_length = 0;
  int readout_cycles = 0;
  int windows = 0;
  int open_index  [MAX_TRACKS];
  int close_index [MAX_TRACKS];
  bit case_loaded = 1'b0;

  task automatic load_case();
    string stem;
    stem = {case_dir, "/", case_name};
    for (int i = 0; i < META_DEPTH; i++)
      meta[i] = 36'hF_0000_0000;
    $readmemh({stem, ".meta.hex"}, meta);
    for (int i = 0; i < 8; i++)
      if (meta[i][35:32] != 4'h0) begin
        check(1'b0, "case", $sformatf("%s.meta.hex is missing or short", stem));
        return;
      end
    adc_cycles     = int'(meta[0][31:0]);
    stream_length  = int'(meta[1][31:0]);
    readout_cycles = int'(meta[7][31:0]);
    if (adc_cycles < 1 || adc_cycles >= ADC_DEPTH || stream_length >= STREAM_DEPTH || stream_length % TRACK_WORDS != 0) begin
      check(1'b0, "case", $sformatf("%s.meta.hex gives sizes the bench cannot hold", stem));
      return;
    end

    adc_file[adc_cycles - 1] = 12'hE00;
    adc_file[adc_cycles] = 12'hE00;
    $readmemh({stem, ".adc.hex"}, adc_file);
    if (adc_file[adc_cycles - 1][11:9] != 3'd0 || adc_file[adc_cycles][11:9] == 3'd0) begin
      check(1'b0, "case", $sformatf("%s.adc.hex does not hold %0d samples", stem, adc_cycles));
      return;
    end

    if (stream_length > 0) begin
      stream_file[stream_length - 1] = 48'hF000_0000_0000;
      stream_file[stream_length] = 48'hF000_0000_0000;
      $readmemh({stem, ".stream.hex"}, stream_file);
      if (stream_file[stream_length - 1][47:44] != 4'h0 || stream_file[stream_length][47:44] == 4'h0) begin
        check(1'b0, "case", $sformatf("%s.stream.hex does not hold %0d words", stem, stream_length));
        return;
      end
    end

    windows = 0;
    for (int i = 0; i < adc_cycles; i++) begin
      logic gap;
      logic previous_gap;
      gap          = adc_file[i][8];
      previous_gap = (i == 0) ? 1'b1 : adc_file[i - 1][8];
      if (previous_gap && !gap && windows < MAX_TRACKS)
        open_index[windows] = i;
      if (!previous_gap && gap && windows < MAX_TRACKS) begin
        close_index[windows] = i;
        windows++;
      end
    end
    if (!adc_file[adc_cycles - 1][8] && windows < MAX_TRACKS) begin
      close_index[windows] = adc_cycles;
      windows++;
    end
    if (windows != stream_length / TRACK_WORDS) begin
      check(1'b0, "case", $sformatf("%s: %0d read windows but %0d tracks in the stream file", stem, windows,
                                    stream_length / TRACK_WORDS));
      return;
    end
    case_loaded = 1'b1;
  endtask

  // ADC DRIVER
  bit adc_start = 1'b0;
  bit adc_done = 1'b0;
  int adc_index = -1;

  initial begin
    wait (adc_start);
    @(posedge clk_smp);
    for (int i = 0; i < adc_cycles; i++) begin
      #(adc_delay);
      {adc_gap, adc_data} = adc_file[i][8:0];
      adc_index = i;
      @(posedge clk_smp);
    end
    #(adc_delay);
    adc_gap   = 1'b1;
    adc_data  = 8'd0;
    adc_index = adc_cycles;
    adc_done  = 1'b1;
  end

  task automatic wait_adc(input int index);
    wait (adc_index >= index);
  endtask

  // STREAM READY DRIVER
  // Runs of 1 to 24 cycles high or low, drawn from a fixed xorshift seed.
  bit          ready_hold = 1'b0;
  int          ready_low_percent = 0;
  int          ready_run = 0;
  bit          ready_state = 1'b1;
  int unsigned random_state = 32'h2545_F491;
  int          ready_low_cycles = 0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  initial begin
    forever begin
      @(posedge clk_sys);
      #(ready_delay);
      if (ready_hold) begin
        sb_ready = 1'b0;
      end else if (ready_low_percent > 0) begin
        if (ready_run == 0) begin
          ready_state = (next_random() % 100) >= ready_low_percent;
          ready_run   = 1 + int'(next_random() % 24);
        end
        ready_run--;
        sb_ready = ready_state;
      end else begin
        sb_ready = 1'b1;
      end
      if (!sb_ready)
        ready_low_cycles++;
    end
  end

  // RING DRIVER
  bit         ring_busy = 1'b0;
  logic [7:0] read_value = 8'd0;
  int         reads_returned = 0;

  task automatic ring_byte(input logic frame, input logic [7:0] data);
    @(posedge clk_ring);
    #(ring_delay);
    ring_in_frame = frame;
    ring_in_data  = data;
  endtask

  task automatic ring_lock();
    wait (!ring_busy);
    ring_busy = 1'b1;
  endtask

  task automatic ring_idle(input int count);
    ring_lock();
    repeat (count) ring_byte(1'b0, 8'd0);
    ring_busy = 1'b0;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    ring_lock();
    ring_byte(1'b1, {CMD_WRITE, NODE});
    ring_byte(1'b1, address);
    ring_byte(1'b1, data);
    ring_byte(1'b0, 8'd0);
    ring_busy = 1'b0;
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] value);
    int count;
    ring_lock();
    count = reads_returned;
    ring_byte(1'b1, {CMD_READ, NODE});
    ring_byte(1'b1, address);
    ring_byte(1'b1, 8'hEE);
    ring_byte(1'b0, 8'd0);
    repeat (3) @(posedge clk_ring);
    ring_busy = 1'b0;
    value = (reads_returned > count) ? read_value : 8'hXX;
  endtask

  // Read data of the gated copy: byte 2 of a read frame addressed to this node.
  int         out_position = -1;
  logic [7:0] out_header = 8'd0;

  always @(negedge clk_ring) begin
    if (gated_ring_out_frame === 1'b1) begin
      out_position++;
      if (out_position == 0)
        out_header = gated_ring_out_data;
      if (out_position == 2 && out_header == {CMD_READ, NODE}) begin
        read_value = gated_ring_out_data;
        reads_returned++;
      end
    end else begin
      out_position = -1;
    end
  end

  // Status reads in the background, spaced at random, so the sys status mirror is read while
  // the reader runs and while it sleeps.
  bit background_on = 1'b0;

  initial begin
    forever begin
      logic [7:0] value;
      wait (background_on);
      repeat (20 + int'(next_random() % 40)) @(posedge clk_ring);
      if (background_on) begin
        case (next_random() % 3)
          0: ring_read(REG_TRACKS_READ, value);
          1: ring_read(REG_ERASED_SLOTS, value);
          default: ring_read(REG_SYS_STATUS, value);
        endcase
      end
    end
  end

  // The write side hands a track over by toggling track_toggle, and the reader acknowledges
  // it by toggling ack_toggle, so a difference is a track pending or in reading.
  function automatic bit track_pending();
    return gated.track_toggle !== gated.ack_toggle
        || gated.u_buffer_read.toggle_sync !== gated.u_buffer_read.toggle_seen;
  endfunction

  function automatic bit reader_idle();
    return gated.u_buffer_read.state === 2'd0
        && gated.u_buffer_read.i_valid === 1'b0
        && gated.u_buffer_read.m_valid === 1'b0
        && gated.u_buffer_read.c_valid === 1'b0
        && gated.u_buffer_read.fifo_count === 3'd0
        && gated_sb_valid === 1'b0;
  endfunction

  function automatic bit sys_write_in_flight();
    return gated.u_registers.sys_busy !== 1'b0
        || gated.u_registers.u_sys_write.pending !== 1'b0
        || gated.u_registers.sys_load !== 1'b0;
  endfunction

  // Reader state when a SYS_CONTROL write lands, at the one gated edge that the write takes.
  int loads_idle = 0;
  int loads_streaming = 0;

  always @(negedge clk_sys) begin
    if (comparing && gated.u_registers.sys_load === 1'b1) begin
      if (gated.u_buffer_read.state !== 2'd0)
        loads_streaming++;
      else if (reader_idle() && !track_pending())
        loads_idle++;
    end
  end

  task automatic sys_control_toggle();
    ring_write(REG_SYS_CONTROL, 8'h00);
    ring_idle(30);
    ring_write(REG_SYS_CONTROL, 8'h01);
    ring_idle(30);
  endtask

  // TRANSPARENCY
  // Every output is sampled on the falling edge of its own clock, half a cycle clear of the
  // rising edge at which it changes.
  int sys_compared = 0;
  int smp_compared = 0;
  int ring_compared = 0;
  int words_compared = 0;
  int servo_compared = 0;
  int ring_bytes_compared = 0;
  int mismatches = 0;
  int port_mismatches [3];

  task automatic mismatch(input int group, input string what);
    mismatches++;
    port_mismatches[group]++;
    if (mismatches <= PRINT_LIMIT)
      $display("MISMATCH %s at %0.1f ns: %s", run_name, $realtime, what);
  endtask

  always @(negedge clk_sys) begin
    if (comparing) begin
      sys_compared++;
      if ({gated_sb_valid, gated_sb_id, gated_sb_erasure, gated_sb_last, gated_sb_data}
          !== {forced_sb_valid, forced_sb_id, forced_sb_erasure, forced_sb_last, forced_sb_data})
        mismatch(0, $sformatf("stream: gated %b %02h %b %b %08h, forced %b %02h %b %b %08h",
                              gated_sb_valid, gated_sb_id, gated_sb_erasure, gated_sb_last, gated_sb_data,
                              forced_sb_valid, forced_sb_id, forced_sb_erasure, forced_sb_last, forced_sb_data));
      if (gated_sb_valid === 1'b1 && sb_ready === 1'b1)
        words_compared++;
    end
  end

  always @(negedge clk_smp) begin
    if (comparing) begin
      smp_compared++;
      if ({gated_servo_track_error, gated_servo_error_valid, gated_servo_sync_mark, gated_scan_out}
          !== {forced_servo_track_error, forced_servo_error_valid, forced_servo_sync_mark, forced_scan_out})
        mismatch(1, $sformatf("servo: gated %04h %b %b %02h, forced %04h %b %b %02h",
                              gated_servo_track_error, gated_servo_error_valid, gated_servo_sync_mark, gated_scan_out,
                              forced_servo_track_error, forced_servo_error_valid, forced_servo_sync_mark, forced_scan_out));
      if (gated_servo_error_valid === 1'b1)
        servo_compared++;
    end
  end

  always @(negedge clk_ring) begin
    if (comparing) begin
      ring_compared++;
      if ({gated_ring_out_frame, gated_ring_out_data} !== {forced_ring_out_frame, forced_ring_out_data})
        mismatch(2, $sformatf("ring: gated %b %02h, forced %b %02h",
                              gated_ring_out_frame, gated_ring_out_data, forced_ring_out_frame, forced_ring_out_data));
      if (gated_ring_out_frame === 1'b1)
        ring_bytes_compared++;
    end
  end

  // GATED EDGES
  // The read gate and the eight clk1 gates of each copy.
  int read_edges = 0;
  int forced_read_edges = 0;
  int clk1_edges [8];
  int forced_clk1_edges [8];

  always @(posedge gated.clk_sys_read)
    if (comparing)
      read_edges++;

  always @(posedge forced.clk_sys_read)
    if (comparing)
      forced_read_edges++;

  for (genvar bank = 0; bank < 8; bank++) begin : g_clk1
    always @(posedge gated.g_bank[bank].u_sram.macro_clk1)
      if (comparing)
        clk1_edges[bank]++;

    always @(posedge forced.g_bank[bank].u_sram.macro_clk1)
      if (comparing)
        forced_clk1_edges[bank]++;
  end

  function automatic int gated_edges();
    int sum;
    sum = read_edges;
    for (int bank = 0; bank < 8; bank++)
      sum += clk1_edges[bank];
    return sum;
  endfunction

  function automatic int forced_edges();
    int sum;
    sum = forced_read_edges;
    for (int bank = 0; bank < 8; bank++)
      sum += forced_clk1_edges[bank];
    return sum;
  endfunction

  // HELD SPAN
  // read_enable low, a track held and the read pipeline drained. A run sets held_watch while it
  // keeps reading disabled, and once the state is reached it must last until the watch ends.
  bit held_watch = 1'b0;
  bit held_before = 1'b0;
  bit held_reached = 1'b0;
  int held_cycles = 0;
  int held_edges = 0;
  int held_breaks = 0;

  function automatic bit held_disabled();
    return gated.u_registers.sys_control_bit === 1'b0 && track_pending() && reader_idle() && !sys_write_in_flight();
  endfunction

  // The cycle under way is dropped as well, since a reset that ends the span within it opens the
  // gate for the next edge.
  task automatic end_held_watch();
    held_watch  = 1'b0;
    held_before = 1'b0;
  endtask

  // IDLE SPAN
  // An edge at a rising clk_sys edge follows from the state after the edge before, so the state
  // is sampled on each falling edge and judged against the edges up to the next falling edge.
  int edges_before = 0;
  int forced_before = 0;
  bit idle_before = 1'b0;
  int idle_cycles = 0;
  int idle_edges = 0;
  int span = 0;
  int longest_span = 0;
  int forced_missed = 0;

  always @(negedge clk_sys) begin
    int edges;
    bit held_now;
    edges        = gated_edges() - edges_before;
    edges_before = gated_edges();
    if (comparing) begin
      if (idle_before) begin
        idle_cycles++;
        if (edges != 0) begin
          idle_edges += edges;
          if (idle_edges <= PRINT_LIMIT)
            $display("EDGE %s at %0.1f ns: %0d gated edges with no track pending", run_name, $realtime, edges);
        end
      end
      if (held_before) begin
        held_cycles++;
        if (edges != 0) begin
          held_edges += edges;
          if (held_edges <= PRINT_LIMIT)
            $display("EDGE %s at %0.1f ns: %0d gated edges with a track held and read_enable low",
                     run_name, $realtime, edges);
        end
      end
      span = (edges == 0) ? span + 1 : 0;
      if (span > longest_span)
        longest_span = span;
      if (forced_edges() - forced_before != 9)
        forced_missed++;
    end
    forced_before = forced_edges();
    idle_before   = reader_idle() && !track_pending() && !sys_write_in_flight();

    held_now = held_watch && held_disabled();
    if (comparing && held_watch && held_reached && !held_now) begin
      held_breaks++;
      if (held_breaks <= PRINT_LIMIT)
        $display("HELD %s at %0.1f ns: the held state ended with reading still disabled", run_name, $realtime);
    end
    held_reached = held_reached || (comparing && held_now);
    held_before  = comparing && held_now;
  end

  // STREAM MONITOR
  // Word position of the gated copy's port, from sb_id and sb_last alone.
  int words_taken = 0;
  int word_index = 0;
  int block_slot = -1;
  int track_starts = 0;
  int framing_errors = 0;
  int stream_errors = 0;
  int last_word_cycle = 0;
  int first_word_cycle = -1;

  // smp reset finish
  bit finish_armed = 1'b0;
  bit finish_done = 1'b0;
  bit finish_erased = 1'b0;
  bit after_finish = 1'b0;
  int finish_slot = -1;
  int finish_first = 0;
  int finish_words = 0;
  int finish_cycles = 0;
  int finish_errors = 0;
  int next_track_index = 0;
  int tracks_after_reset = 0;

  task automatic finish_fail(input string what);
    finish_errors++;
    if (finish_errors <= PRINT_LIMIT)
      $display("FINISH %s at %0.1f ns: %s", run_name, $realtime, what);
  endtask

  task automatic finish_start();
    finish_armed = 1'b1;
    finish_slot  = block_slot;
    finish_first = word_index;
    if (word_index == 0)
      finish_fail("the smp reset fell between blocks, so there is no block to finish");
    next_track_index = adc_cycles;
    for (int track = windows - 1; track >= 0; track--)
      if (close_index[track] > adc_index)
        next_track_index = close_index[track] + DRAIN;
  endtask

  task automatic frame_fail(input string what);
    framing_errors++;
    if (framing_errors <= PRINT_LIMIT)
      $display("FRAMING %s at %0.1f ns: %s", run_name, $realtime, what);
  endtask

  task automatic take_word();
    words_taken++;
    last_word_cycle = sys_cycle;
    if (first_word_cycle < 0)
      first_word_cycle = sys_cycle;

    if (after_finish) begin
      if (gated_sb_id !== 8'd0 || word_index != 0)
        finish_fail($sformatf("slot %0d word %0d streamed after the finished block", gated_sb_id, word_index));
      else if (adc_index < next_track_index)
        finish_fail($sformatf("a new track began at ADC sample %0d, before the next track end at %0d",
                              adc_index, next_track_index));
      after_finish = 1'b0;
    end

    if (finish_armed) begin
      finish_words++;
      if (gated_sb_id !== 8'(finish_slot))
        finish_fail($sformatf("word of slot %0d in the block of slot %0d", gated_sb_id, finish_slot));
      if (gated_sb_last !== (word_index == WORDS - 1))
        finish_fail($sformatf("sb_last %b at word %0d of the block", gated_sb_last, word_index));
      if (gated_sb_erasure === 1'b1)
        finish_erased = 1'b1;
      if ((finish_erased || finish_words > SYNC_WORDS) && (gated_sb_erasure !== 1'b1 || gated_sb_data !== 32'd0))
        finish_fail($sformatf("slot %0d word %0d: erasure %b, data %08h, expected an erased word",
                              gated_sb_id, word_index, gated_sb_erasure, gated_sb_data));
      if (gated_sb_last === 1'b1) begin
        finish_armed  = 1'b0;
        finish_done   = 1'b1;
        after_finish  = 1'b1;
        finish_cycles = sys_cycle - smp_reset_cycle;
      end
    end

    if (word_index == 0) begin
      if (gated_sb_id === 8'd0) begin
        track_starts++;
        if (finish_done)
          tracks_after_reset++;
      end else if (gated_sb_id !== 8'(block_slot + 1)) begin
        frame_fail($sformatf("block of slot %0d after slot %0d", gated_sb_id, block_slot));
      end
      block_slot = gated_sb_id;
    end else if (gated_sb_id !== 8'(block_slot)) begin
      frame_fail($sformatf("slot %0d in the block of slot %0d at word %0d", gated_sb_id, block_slot, word_index));
    end
    if (gated_sb_last !== (word_index == WORDS - 1))
      frame_fail($sformatf("slot %0d word %0d: sb_last %b", gated_sb_id, word_index, gated_sb_last));

    if (words_taken <= case_words) begin
      logic [47:0] expected;
      expected = stream_file[words_taken - 1];
      if (gated_sb_data !== expected[31:0] || gated_sb_last !== expected[32] || gated_sb_erasure !== expected[33]
          || gated_sb_id !== 8'(((words_taken - 1) % TRACK_WORDS) / WORDS)) begin
        stream_errors++;
        if (stream_errors <= PRINT_LIMIT)
          $display("STREAM %s word %0d: %02h %b %b %08h, case %012h", run_name, words_taken - 1,
                   gated_sb_id, gated_sb_erasure, gated_sb_last, gated_sb_data, expected);
      end
    end

    if (gated_sb_last === 1'b1 || word_index == WORDS - 1) begin
      word_index = 0;
    end else begin
      word_index++;
    end
  endtask

  // A word leaves at the rising edge after a falling edge that sees sb_valid and sb_ready high.
  always @(negedge clk_sys) begin
    sys_cycle++;
    if (comparing) begin
      if (!rst_sys_n) begin
        word_index = 0;
      end else begin
        if (after_finish && gated_sb_valid === 1'b1 && !(gated_sb_id === 8'd0 && adc_index >= next_track_index)) begin
          finish_fail($sformatf("sb_valid high with slot %0d after the finished block", gated_sb_id));
          after_finish = 1'b0;
        end
        if (gated_sb_valid === 1'b1 && sb_ready === 1'b1)
          take_word();
      end
    end
  end

  always @(negedge rst_sys_n) begin
    word_index = 0;
    block_slot = -1;
  end

  // RESET DRIVER
  // The pins move between clock edges, as an asynchronous reset would.
  task automatic pulse_reset(input int which, input realtime width);
    #(3.3);
    $display("reset %s: %s falls at slot %0d word %0d, reader position %0d", run_name,
             (which == 0) ? "rst_smp_n" : (which == 1) ? "rst_sys_n" : "rst_ring_n", block_slot, word_index,
             gated.u_buffer_read.position);
    case (which)
      0: begin
        rst_smp_n       = 1'b0;
        smp_reset_cycle = sys_cycle;
        finish_start();
      end
      1: rst_sys_n = 1'b0;
      default: rst_ring_n = 1'b0;
    endcase
    #(width);
    case (which)
      0: rst_smp_n = 1'b1;
      1: rst_sys_n = 1'b1;
      default: rst_ring_n = 1'b1;
    endcase
  endtask

  // RUN STEPS
  task automatic start_tape();
    adc_start = 1'b1;
    wait (adc_index >= 0);
  endtask

  // Wait for the seventh word of a block at reset_slot or later of a read.
  task automatic wait_mid_block(input int read);
    forever begin
      @(negedge clk_sys);
      #0.1;
      if (track_starts >= read && block_slot >= reset_slot && word_index == 6)
        break;
    end
  endtask

  task automatic wait_streaming(input int read, input int slot);
    wait (track_starts >= read && block_slot >= slot);
  endtask

  // The tape is over and the reader has been quiet for a while with nothing pending.
  task automatic wait_readout(input int limit);
    int start;
    wait (adc_done);
    start = sys_cycle;
    while (sys_cycle - start < limit
           && !(reader_idle() && !track_pending() && sys_cycle - last_word_cycle > 2000))
      @(posedge clk_sys);
    if (sys_cycle - start >= limit)
      check(1'b0, "readout", $sformatf("the reader was still busy %0d clk_sys cycles after the tape", limit));
    repeat (300) @(posedge clk_sys);
  endtask

  task automatic final_reads(output logic [7:0] tracks_read, output logic [7:0] overruns, output logic [7:0] lost);
    logic [7:0] value;
    ring_read(REG_TRACKS_READ, tracks_read);
    ring_read(REG_ERASED_SLOTS, value);
    ring_read(REG_SYS_STATUS, value);
    ring_read(REG_OVERRUN_COUNT, overruns);
    ring_read(REG_LOST_TRACKS, lost);
    repeat (10) @(posedge clk_ring);
  endtask

  // SYS_CONTROL written off and on with the reader asleep, then again while it streams.
  task automatic sys_control_plan();
    wait_adc(open_index[0] + 2000);
    sys_control_toggle();
    wait_streaming(1, 20);
    sys_control_toggle();
  endtask

  // WORKLOAD
  task automatic run_workload();
    logic [7:0] tracks_read;
    logic [7:0] overruns;
    logic [7:0] lost;
    start_tape();
    background_on = 1'b1;
    sys_control_plan();
    wait_readout(readout_cycles * 2 + 4000);
    background_on = 1'b0;
    final_reads(tracks_read, overruns, lost);
    check(words_taken == stream_length && stream_errors == 0 && tracks_read == 8'(windows), "stream",
          $sformatf("%0d words from the gated copy, %0d expected, %0d unlike the case, TRACKS_READ %0d",
                    words_taken, stream_length, stream_errors, tracks_read));
  endtask

  // STALLS
  int sync_marks = 0;

  always @(negedge clk_smp)
    if (adc_index >= 0 && gated_servo_sync_mark === 1'b1)
      sync_marks++;

  // Random stalls throughout. The reader is also held at the first slot of the first track until
  // the second track's first block has started, which drops that block for an overrun, and then
  // held through the whole third track, which is lost.
  task automatic run_stalls();
    int         marks;
    logic [7:0] tracks_read;
    logic [7:0] overruns;
    logic [7:0] lost;
    start_tape();
    background_on = 1'b1;
    ready_low_percent = 40;
    wait_adc(open_index[0] + 2000);
    sys_control_toggle();

    wait (track_starts >= 1);
    ready_hold = 1'b1;
    wait_adc(open_index[1]);
    marks = sync_marks;
    wait (sync_marks > marks);
    repeat (140) @(posedge clk_smp);
    ready_hold = 1'b0;
    sys_control_toggle();

    wait (track_starts >= 2);
    ready_hold = 1'b1;
    wait_adc(close_index[2] + DRAIN + 200);
    ready_hold = 1'b0;

    wait_readout(readout_cycles * 3 + 8000);
    background_on = 1'b0;
    final_reads(tracks_read, overruns, lost);
    check(overruns > 0 && lost > 0 && ready_low_cycles > 0, "overrun",
          $sformatf("OVERRUN_COUNT %0d, LOST_TRACKS %0d, sb_ready low in %0d clk_sys cycles",
                    overruns, lost, ready_low_cycles));
  endtask

  // RESETS
  // Each reset falls in mid-block of the second track's read, with sb_ready high, and a ring
  // write starts as soon as the reset has ended in its own domain.
  task automatic run_reset_smp();
    logic [7:0] tracks_read;
    logic [7:0] overruns;
    logic [7:0] lost;
    start_tape();
    background_on = 1'b1;
    sys_control_plan();
    background_on = 1'b0;
    ring_lock();
    wait_mid_block(2);
    pulse_reset(0, 600.0);
    repeat (2) @(posedge clk_smp);
    ring_busy = 1'b0;
    ring_write(REG_SMP_CONTROL, 8'h00);
    ring_idle(8);
    ring_write(REG_SMP_CONTROL, SMP_CONTROL_RESET);
    background_on = 1'b1;
    wait_readout(readout_cycles * 3 + 8000);
    background_on = 1'b0;
    final_reads(tracks_read, overruns, lost);
  endtask

  task automatic run_reset_sys();
    logic [7:0] tracks_read;
    logic [7:0] overruns;
    logic [7:0] lost;
    start_tape();
    background_on = 1'b1;
    sys_control_plan();
    wait_streaming(2, 0);
    background_on = 1'b0;
    ring_write(REG_SYS_CONTROL, 8'h00);
    ring_lock();
    wait_mid_block(2);
    pulse_reset(1, 600.0);
    repeat (2) @(posedge clk_sys);
    ring_busy = 1'b0;
    ring_write(REG_SYS_CONTROL, 8'h01);
    background_on = 1'b1;
    wait_readout(readout_cycles * 3 + 8000);
    background_on = 1'b0;
    final_reads(tracks_read, overruns, lost);
    check(tracks_read > 0 && track_starts > 2, "sys reset recovery",
          $sformatf("TRACKS_READ %0d after the reset, %0d reads started", tracks_read, track_starts));
  endtask

  // The node takes its first byte at the third ring edge after the pin rises. Frame low there and
  // a header in the next cycle must be decoded.
  task automatic run_reset_ring();
    logic [7:0] tracks_read;
    logic [7:0] overruns;
    logic [7:0] lost;
    start_tape();
    background_on = 1'b1;
    sys_control_plan();
    background_on = 1'b0;
    ring_lock();
    wait_mid_block(2);
    ring_byte(1'b1, {CMD_WRITE, NODE});
    ring_byte(1'b1, REG_SYS_CONTROL);
    fork
      pulse_reset(2, 300.0);
      ring_byte(1'b1, 8'h00);
    join
    @(posedge clk_ring);
    @(posedge clk_ring);
    #(ring_delay);
    ring_in_frame = 1'b0;
    ring_in_data  = 8'd0;
    ring_busy = 1'b0;
    ring_write(REG_SYS_CONTROL, 8'h00);
    ring_idle(30);
    ring_write(REG_SYS_CONTROL, 8'h01);
    background_on = 1'b1;
    wait_readout(readout_cycles * 3 + 8000);
    background_on = 1'b0;
    final_reads(tracks_read, overruns, lost);
    check(tracks_read == 8'(windows), "ring reset run on",
          $sformatf("TRACKS_READ %0d of %0d tracks", tracks_read, windows));
  endtask

  // READING DISABLED
  // The firmware clears read_enable while the first track is written, so that track is held
  // with the reader idle. The reader has not left slot 0, so the overrun check drops every
  // block of the second track and the track end counts it lost.
  realtime ring_reset_time = -1.0;
  realtime enable_rise_time = -1.0;
  int      ring_reset_cycle = 0;

  always @(negedge rst_ring_n)
    if (comparing) begin
      ring_reset_time  = $realtime;
      ring_reset_cycle = sys_cycle;
    end

  always @(posedge gated.u_registers.sys_control_bit)
    if (comparing && held_reached && enable_rise_time < 0.0)
      enable_rise_time = $realtime;

  task automatic disable_reading();
    wait_adc(open_index[0] + 2000);
    ring_write(REG_SYS_CONTROL, 8'h00);
    ring_idle(30);
    held_watch = 1'b1;
  endtask

  task automatic wait_words(input int count, input int limit);
    int start;
    start = sys_cycle;
    while (words_taken < count && sys_cycle - start < limit)
      @(posedge clk_sys);
  endtask

  // Held track readout
  task automatic stream_held(input logic [7:0] tracks_before, input int words_before);
    logic [7:0] tracks_read;
    logic [7:0] overruns;
    logic [7:0] lost;
    wait_streaming(1, 20);
    sys_control_toggle();
    wait_words(words_before + TRACK_WORDS, 2 * TRACK_WORDS + 2000);
    repeat (300) @(posedge clk_sys);
    background_on = 1'b0;
    final_reads(tracks_read, overruns, lost);
    check(words_taken == words_before + TRACK_WORDS && track_starts == 1 && stream_errors == 0
          && tracks_read === tracks_before + 8'd1, "held track",
          $sformatf("%0d words from the gated copy once reading resumed, %0d expected, %0d unlike the case's first track; TRACKS_READ %0d, then %0d",
                    words_taken - words_before, TRACK_WORDS, stream_errors, tracks_before, tracks_read));
  endtask

  task automatic run_read_disabled();
    logic [7:0] tracks_before;
    logic [7:0] overruns_before;
    logic [7:0] lost_before;
    logic [7:0] tracks_held;
    logic [7:0] overruns_held;
    logic [7:0] lost_held;
    int         words_before;
    start_tape();
    background_on = 1'b1;
    disable_reading();
    final_reads(tracks_before, overruns_before, lost_before);

    wait_adc(close_index[1] + DRAIN + 400);
    final_reads(tracks_held, overruns_held, lost_held);
    check(overruns_held > overruns_before && lost_held === lost_before + 8'd1 && tracks_held === tracks_before
          && words_taken == 0, "track lost",
          $sformatf("with reading disabled OVERRUN_COUNT went from %0d to %0d, LOST_TRACKS from %0d to %0d, TRACKS_READ from %0d to %0d, %0d words streamed",
                    overruns_before, overruns_held, lost_before, lost_held, tracks_before, tracks_held, words_taken));

    end_held_watch();
    words_before = words_taken;
    ring_write(REG_SYS_CONTROL, 8'h01);
    stream_held(tracks_held, words_before);
  endtask

  // A ring reset alone returns SYS_CONTROL to 0x01 with no clk_sys edge, since the register's
  // reset is asynchronous. The pending request then opens the gate, and the held track streams.
  task automatic run_read_disabled_reset_ring();
    logic [7:0] tracks_before;
    logic [7:0] overruns_before;
    logic [7:0] lost_before;
    logic [7:0] control;
    int         words_before;
    start_tape();
    background_on = 1'b1;
    disable_reading();
    final_reads(tracks_before, overruns_before, lost_before);

    wait (held_cycles >= IDLE_SPAN_MIN + 200);
    background_on = 1'b0;
    ring_lock();
    end_held_watch();
    words_before = words_taken;
    pulse_reset(2, 300.0);
    repeat (4) @(posedge clk_ring);
    ring_busy = 1'b0;
    ring_read(REG_SYS_CONTROL, control);
    background_on = 1'b1;
    wait (track_starts >= 1);
    check(control === 8'h01 && ring_reset_time >= 0.0 && enable_rise_time >= ring_reset_time && words_before == 0,
          "ring reset",
          $sformatf("SYS_CONTROL reads %02h, read_enable rose %0.1f ns after rst_ring_n fell, first word of the held track %0d clk_sys cycles after it",
                    control, enable_rise_time - ring_reset_time, first_word_cycle - ring_reset_cycle));
    stream_held(tracks_before, words_before);
  endtask

  // MAIN
  initial begin
    real watchdog_ns;
    if ($value$plusargs("run=%s", run_name)) begin
    end
    if ($value$plusargs("cases=%s", case_dir)) begin
    end
    if ($value$plusargs("reset_slot=%d", reset_slot)) begin
    end
    case (run_name)
      "workload":  case_name = "workload";
      "stalls":    case_name = "stalls";
      default:     case_name = "gaps";
    endcase
    $display("run %s on case %s, clk_smp %0.3f ns, clk_sys %0.3f ns, clk_ring %0.3f ns",
             run_name, case_name, smp_period, sys_period, ring_period);
    load_case();
    if (!case_loaded) begin
      $display("FAIL run %s", run_name);
      $finish;
    end
    case (run_name)
      "workload":                                  case_words = stream_length;
      "read_disabled", "read_disabled_reset_ring": case_words = TRACK_WORDS;
      default:                                     case_words = 0;
    endcase
    // Flops behind closed gates see no clock in reset, so their reset net must fall. A first pulse
    // takes the synchronizer outputs high from any start state, and the second one resets the design.
    #(5.0);
    {rst_smp_n, rst_sys_n, rst_ring_n} = 3'b000;
    #(100.0);
    {rst_smp_n, rst_sys_n, rst_ring_n} = 3'b111;
    #(250.0);
    {rst_smp_n, rst_sys_n, rst_ring_n} = 3'b000;
    #(300.0);
    rst_ring_n = 1'b1;
    #(37.0);
    rst_sys_n = 1'b1;
    #(23.0);
    rst_smp_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    comparing = 1'b1;

    // A gate that stays shut stalls the gated copy, so a run that outlasts the tape and three
    // readouts is cut short, and every check still reports on what it saw.
    watchdog_ns = adc_cycles * smp_period + 3.0 * readout_cycles * sys_period + 2.0e6;
    fork
      case (run_name)
        "workload":                 run_workload();
        "stalls":                   run_stalls();
        "reset_smp":                run_reset_smp();
        "reset_sys":                run_reset_sys();
        "reset_ring":               run_reset_ring();
        "read_disabled":            run_read_disabled();
        "read_disabled_reset_ring": run_read_disabled_reset_ring();
        default:                    check(1'b0, "setup", $sformatf("unknown run %s", run_name));
      endcase
      begin
        #(watchdog_ns);
        check(1'b0, "watchdog", $sformatf("the run did not end within %0.0f ns", watchdog_ns));
      end
    join_any
    disable fork;
    comparing = 1'b0;
    report();
    $finish;
  end

  task automatic report();
    $display("edges %s clk_sys_read %0d, macro_clk1 %0d %0d %0d %0d %0d %0d %0d %0d, in %0d clk_sys cycles",
             run_name, read_edges, clk1_edges[0], clk1_edges[1], clk1_edges[2], clk1_edges[3],
             clk1_edges[4], clk1_edges[5], clk1_edges[6], clk1_edges[7], sys_compared);
    $display("FIGURE %s idle_span %0d", run_name, longest_span);

    check(mismatches == 0 && sys_compared > 0 && smp_compared > 0 && ring_compared > 0 && words_compared > 0,
          "transparency",
          $sformatf("%0d stream, %0d servo and %0d ring mismatches in %0d clk_sys, %0d clk_smp and %0d clk_ring cycles (%0d stream words, %0d servo values, %0d ring bytes)",
                    port_mismatches[0], port_mismatches[1], port_mismatches[2], sys_compared, smp_compared, ring_compared, words_compared, servo_compared,
                    ring_bytes_compared));
    check(forced_missed == 0, "forced open",
          $sformatf("%0d clk_sys cycles without one edge on each of the nine gated clocks of the forced copy",
                    forced_missed));
    check(framing_errors == 0, "framing", $sformatf("%0d words out of place in %0d words of the gated copy",
                                                    framing_errors, words_taken));
    check(idle_edges == 0 && idle_cycles > 0, "idle edges",
          $sformatf("%0d gated edges in %0d clk_sys cycles with no track pending", idle_edges, idle_cycles));
    check(loads_idle > 0 && loads_streaming > 0, "sys_load",
          $sformatf("SYS_CONTROL writes landed %0d times with the reader idle and %0d times while it streamed",
                    loads_idle, loads_streaming));
    if (run_name == "workload")
      check(longest_span >= IDLE_SPAN_MIN, "idle span",
            $sformatf("%0d clk_sys cycles with no edge on the nine gated clocks, at least %0d", longest_span, IDLE_SPAN_MIN));
    if (run_name == "read_disabled" || run_name == "read_disabled_reset_ring") begin
      $display("FIGURE %s held_span %0d held_edges %0d", run_name, held_cycles, held_edges);
      check(held_cycles >= IDLE_SPAN_MIN && held_edges == 0 && held_breaks == 0, "idle span",
            $sformatf("%0d gated edges in %0d clk_sys cycles with a track held and read_enable low (at least %0d cycles, no edge), %0d breaks in the held state",
                      held_edges, held_cycles, IDLE_SPAN_MIN, held_breaks));
    end
    if (run_name == "reset_smp")
      check(smp_reset_cycle >= 0 && finish_done && finish_errors == 0 && finish_cycles <= FINISH_LIMIT
            && tracks_after_reset > 0, "smp reset finish",
            (smp_reset_cycle < 0) ? "the reader never reached the block for the reset" :
            !finish_done ? $sformatf("no sb_last in the %0d clk_sys cycles after the reset, %0d words of slot %0d taken",
                                     sys_cycle - smp_reset_cycle, finish_words, finish_slot) :
            $sformatf("slot %0d finished from word %0d with sb_last %0d clk_sys cycles after the reset (limit %0d), %0d errors, %0d tracks after it",
                      finish_slot, finish_first, finish_cycles, FINISH_LIMIT, finish_errors, tracks_after_reset));
    $display("%s run %s", (failures == 0) ? "PASS" : "FAIL", run_name);
  endtask

endmodule
