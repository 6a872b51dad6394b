`timescale 1ns/1ps

module gansu_rdc_tb;

  // FORMAT
  localparam int SLOTS       = 186;
  localparam int WORDS       = 22;
  localparam int TRACK_WORDS = SLOTS * WORDS;
  localparam int DRAIN       = 256;

  // CASE FILE LIMITS
  localparam int ADC_DEPTH    = 1 << 20;
  localparam int STREAM_DEPTH = 1 << 17;
  localparam int SERVO_DEPTH  = 1 << 14;
  localparam int META_DEPTH   = 16;
  localparam int MAX_TRACKS   = 24;
  localparam int MAX_READS    = 32;
  localparam int MAX_MARKS    = 256;
  localparam int MAX_RESETS   = 8;
  localparam int PRINT_LIMIT  = 12;

  // RING
  localparam logic [5:0] NODE      = 6'h11;
  localparam logic [5:0] OTHER     = 6'h12;
  localparam logic [1:0] CMD_WRITE = 2'b01;
  localparam logic [1:0] CMD_READ  = 2'b10;

  localparam logic [7:0] REG_IDENT         = 8'h00;
  localparam logic [7:0] REG_RING_STATUS   = 8'h01;
  localparam logic [7:0] REG_SMP_CONTROL   = 8'h10;
  localparam logic [7:0] REG_LOOP_GAIN     = 8'h11;
  localparam logic [7:0] REG_ADAPT_STEP    = 8'h12;
  localparam logic [7:0] REG_PILOT_SHIFT   = 8'h13;
  localparam logic [7:0] REG_SYS_CONTROL   = 8'h20;
  localparam logic [7:0] REG_SMP_STATUS    = 8'h30;
  localparam logic [7:0] REG_BLOCKS_STORED = 8'h31;
  localparam logic [7:0] REG_OVERRUN_COUNT = 8'h32;
  localparam logic [7:0] REG_LOST_TRACKS   = 8'h33;
  localparam logic [7:0] REG_BAD_ID_COUNT  = 8'h34;
  localparam logic [7:0] REG_TRACKS_READ   = 8'h38;
  localparam logic [7:0] REG_SYS_STATUS    = 8'h39;

  localparam logic [7:0] SMP_CONTROL_RESET = 8'h03;
  localparam logic [7:0] LOOP_GAIN_RESET   = 8'hA6;
  localparam logic [7:0] ADAPT_STEP_RESET  = 8'h78;
  localparam logic [7:0] PILOT_SHIFT_RESET = 8'h05;
  localparam logic [7:0] SYS_CONTROL_RESET = 8'h01;

  localparam logic [7:0] SMP_QUEUE_BUSY = 8'h01;
  localparam logic [7:0] SMP_IN_RESET   = 8'h02;
  localparam logic [7:0] SMP_LATE       = 8'h04;
  localparam logic [7:0] SYS_QUEUE_BUSY = 8'h08;
  localparam logic [7:0] SYS_IN_RESET   = 8'h10;
  localparam logic [7:0] SYS_LATE       = 8'h20;

  // CHECK GROUPS
  localparam int G_SETUP   = 0;
  localparam int G_STREAM  = 1;
  localparam int G_SERVO   = 2;
  localparam int G_RING    = 3;
  localparam int G_RESET   = 4;
  localparam int G_UNKNOWN = 5;
  localparam int G_FIGURE  = 6;
  localparam int GROUPS    = 7;

  // Crossing and pipeline allowance for the overrun and lost-track rules.
  localparam realtime MARGIN = 500.0;

  // PORTS
  logic        clk_smp = 1'b0;
  logic        clk_sys = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_smp_n;
  logic        rst_sys_n;
  logic        rst_ring_n;
  logic [7:0]  adc_data;
  logic        adc_gap;
  logic [31:0] sb_data;
  logic [7:0]  sb_id;
  logic        sb_erasure;
  logic        sb_last;
  logic        sb_valid;
  logic        sb_ready;
  logic [15:0] servo_track_error;
  logic        servo_error_valid;
  logic        servo_sync_mark;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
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
    .ring_in_data      (ring_in_data),
    .ring_in_frame     (ring_in_frame),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // RUN SETTINGS
  string   test_name = "workload";
  string   case_name = "";
  string   case_dir = "tests/cases";
  real     smp_period = 11.947;
  real     sys_period = 18.518;
  real     ring_period = 50.0;
  real     adc_delay = 5.4;
  real     ready_delay = 4.0;
  real     ring_delay = 10.0;
  bit      keep_going = 1'b0;
  realtime watchdog_ns = 0.0;

  // ERRORS
  int errors = 0;
  int group_errors [GROUPS];

  function automatic string group_name(input int group);
    case (group)
      G_SETUP:   return "setup";
      G_STREAM:  return "stream";
      G_SERVO:   return "servo";
      G_RING:    return "ring";
      G_RESET:   return "reset";
      G_UNKNOWN: return "unknown";
      default:   return "figure";
    endcase
  endfunction

  // The first $error ends a Verilator run, so the verdict line goes out ahead of it.
  task automatic fail(input int group, input string message);
    errors++;
    group_errors[group]++;
    if (errors <= PRINT_LIMIT) begin
      $display("MISMATCH %s at %0.1f ns: %s", group_name(group), $realtime, message);
      if (!keep_going) begin
        $display("BENCH FAIL");
        $error("%s", message);
      end
    end
  endtask

  // CLOCKS
  bit smp_stopped = 1'b0;
  bit sys_stopped = 1'b0;

  initial begin
    #1.0;
    forever begin
      #(smp_period / 2.0) clk_smp = 1'b1;
      #(smp_period / 2.0) clk_smp = 1'b0;
      wait (!smp_stopped);
    end
  end

  initial begin
    #3.1;
    forever begin
      #(sys_period / 2.0) clk_sys = 1'b1;
      #(sys_period / 2.0) clk_sys = 1'b0;
      wait (!sys_stopped);
    end
  end

  initial begin
    #7.7;
    forever #(ring_period / 2.0) clk_ring = ~clk_ring;
  end

  int smp_cycle = 0;
  int sys_cycle = 0;
  int ring_cycle = 0;

  // CASE FILES
  // Each array is one word wider than its file, so a line that $readmemh did not fill keeps a marker.
  logic [11:0] adc_file    [ADC_DEPTH];
  logic [47:0] stream_file [STREAM_DEPTH];
  logic [19:0] servo_file  [SERVO_DEPTH];
  logic [35:0] meta        [META_DEPTH];

  int adc_cycles = 0;
  int stream_length = 0;
  int servo_length = 0;
  int marks_expected = 0;
  int readout_cycles = 0;
  int tracks = 0;
  int windows = 0;
  int open_index  [MAX_TRACKS];
  int close_index [MAX_TRACKS];

  task automatic load_case();
    string stem;
    stem = {case_dir, "/", case_name};
    for (int i = 0; i < META_DEPTH; i++)
      meta[i] = 36'hF_0000_0000;
    $readmemh({stem, ".meta.hex"}, meta);
    for (int i = 0; i < 9; i++)
      if (meta[i][35:32] != 4'h0) begin
        fail(G_SETUP, $sformatf("%s.meta.hex is missing or has fewer than 9 lines", stem));
        return;
      end
    adc_cycles     = int'(meta[0][31:0]);
    stream_length  = int'(meta[1][31:0]);
    servo_length   = int'(meta[2][31:0]);
    marks_expected = int'(meta[3][31:0]);
    readout_cycles = int'(meta[7][31:0]);
    tracks         = stream_length / TRACK_WORDS;
    if (adc_cycles < 1 || adc_cycles >= ADC_DEPTH || stream_length >= STREAM_DEPTH || servo_length >= SERVO_DEPTH
        || stream_length % TRACK_WORDS != 0 || tracks > MAX_TRACKS) begin
      fail(G_SETUP, $sformatf("%s.meta.hex gives sizes the bench cannot hold", stem));
      return;
    end

    adc_file[adc_cycles - 1] = 12'hE00;
    adc_file[adc_cycles] = 12'hE00;
    $readmemh({stem, ".adc.hex"}, adc_file);
    if (adc_file[adc_cycles - 1][11:9] != 3'd0 || adc_file[adc_cycles][11:9] == 3'd0)
      fail(G_SETUP, $sformatf("%s.adc.hex does not hold %0d samples", stem, adc_cycles));

    if (stream_length > 0) begin
      stream_file[stream_length - 1] = 48'hF000_0000_0000;
      stream_file[stream_length] = 48'hF000_0000_0000;
      $readmemh({stem, ".stream.hex"}, stream_file);
      if (stream_file[stream_length - 1][47:44] != 4'h0 || stream_file[stream_length][47:44] == 4'h0)
        fail(G_SETUP, $sformatf("%s.stream.hex does not hold %0d words", stem, stream_length));
    end

    if (servo_length > 0) begin
      servo_file[servo_length - 1] = 20'hF0000;
      servo_file[servo_length] = 20'hF0000;
      $readmemh({stem, ".servo.hex"}, servo_file);
      if (servo_file[servo_length - 1][19:16] != 4'h0 || servo_file[servo_length][19:16] == 4'h0)
        fail(G_SETUP, $sformatf("%s.servo.hex does not hold %0d values", stem, servo_length));
    end

    // The slot field may sit at either end of its byte pair, so only the order is judged here.
    for (int i = 0; i < stream_length; i++) begin
      logic [47:0] word;
      int slot;
      int index;
      word  = stream_file[i];
      slot  = (i % TRACK_WORDS) / WORDS;
      index = i % WORDS;
      if (word[32] != (index == WORDS - 1)
          || !((word[43:36] == 8'(slot) && word[35:34] == 2'b00) || (word[43:42] == 2'b00 && word[41:34] == 8'(slot)))) begin
        fail(G_SETUP, $sformatf("%s.stream.hex line %0d is not slot %0d word %0d", stem, i + 2, slot, index));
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
    if (windows != tracks)
      fail(G_SETUP, $sformatf("%s: %0d read windows in the ADC file but %0d tracks in the stream file", stem, windows, tracks));
  endtask

  function automatic logic [31:0] expected_data(input int track, input int slot, input int index);
    return stream_file[track * TRACK_WORDS + slot * WORDS + index][31:0];
  endfunction

  function automatic bit expected_erased(input int track, input int slot);
    return stream_file[track * TRACK_WORDS + slot * WORDS + WORDS - 1][33];
  endfunction

  function automatic int stored_count(input int track);
    int count = 0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (!expected_erased(track, slot))
        count++;
    return count;
  endfunction

  // ADC DRIVER
  bit      adc_start = 1'b0;
  bit      adc_done = 1'b0;
  int      adc_index = -1;
  realtime adc_time0 = 0.0;

  initial begin
    adc_gap  = 1'b1;
    adc_data = 8'd0;
    wait (adc_start);
    @(posedge clk_smp);
    adc_time0 = $realtime;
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

  function automatic realtime index_time(input int index);
    return adc_time0 + index * smp_period;
  endfunction

  function automatic realtime open_time(input int track);
    return index_time(open_index[track]);
  endfunction

  // The map moves one cycle after the last drain cycle.
  function automatic realtime end_time(input int track);
    return index_time(close_index[track] + DRAIN + 3);
  endfunction

  task automatic wait_adc(input int index);
    wait (adc_index >= index);
  endtask

  // STREAM READY DRIVER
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
    sb_ready = 1'b0;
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
    end
  end

  // RESET RECORD
  bit      checking = 1'b0;
  bit      unknown_check = 1'b0;
  int      reset_epoch = 0;
  int      smp_resets = 0;
  int      sys_resets = 0;
  int      ring_resets = 0;
  realtime smp_reset_fall [MAX_RESETS];
  realtime smp_reset_rise [MAX_RESETS];
  realtime sys_reset_fall [MAX_RESETS];
  realtime sys_reset_rise [MAX_RESETS];

  // STREAM CHECKER
  bit          exact_order = 1'b1;
  int          words_seen = 0;
  int          reads = 0;
  int          reads_done = 0;
  int          reads_done_since_sys_reset = 0;
  bit          reading = 1'b0;
  int          word_slot = 0;
  int          word_index = 0;
  int          next_track = 0;
  int          read_track [MAX_READS];
  int          read_epoch [MAX_READS];
  bit          read_whole [MAX_READS];
  realtime     read_begin [MAX_READS];
  realtime     read_end   [MAX_READS];
  realtime     pass_early [MAX_READS][SLOTS];
  realtime     pass_late  [MAX_READS][SLOTS];
  byte         slot_outcome [MAX_READS][SLOTS];
  int          read_of_track [MAX_TRACKS];
  logic [31:0] block_data [WORDS];
  int          blocks_stored = 0;
  int          blocks_erased = 0;
  int          first_track_correct = 0;
  realtime     last_word_time = 0.0;
  bit          cut_armed = 1'b0;
  int          cut_slot = 0;
  int          cut_word = 0;
  int          cut_blocks = 0;

  localparam byte NOT_SEEN = 0;
  localparam byte STORED   = 1;
  localparam byte ERASED   = 2;

  task automatic assign_track(input int read, input int track);
    read_track[read]     = track;
    read_of_track[track] = read;
    next_track           = track + 1;
  endtask

  task automatic begin_read();
    int read;
    if (reads >= MAX_READS) begin
      fail(G_STREAM, "more reads than the bench records");
      return;
    end
    read = reads;
    reads++;
    reading    = 1'b1;
    cut_armed  = 1'b0;
    word_slot  = 0;
    word_index = 0;
    read_begin[read] = $realtime;
    read_end[read]   = 0.0;
    read_epoch[read] = reset_epoch;
    read_whole[read] = 1'b0;
    read_track[read] = -1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      pass_early[read][slot]   = 0.0;
      pass_late[read][slot]    = 0.0;
      slot_outcome[read][slot] = NOT_SEEN;
    end
    if (exact_order) begin
      if (next_track >= tracks)
        fail(G_STREAM, $sformatf("read %0d begins but the case has only %0d tracks", read, tracks));
      else
        assign_track(read, next_track);
    end
  endtask

  task automatic finish_read(input bit whole);
    int read;
    read = reads - 1;
    reading = 1'b0;
    cut_armed = 1'b0;
    read_whole[read] = whole;
    read_end[read] = $realtime;
    for (int slot = 0; slot < SLOTS; slot++)
      if (pass_late[read][slot] == 0.0) begin
        pass_early[read][slot] = $realtime;
        pass_late[read][slot]  = $realtime;
      end
    if (whole) begin
      reads_done++;
      reads_done_since_sys_reset++;
    end
  endtask

  function automatic int identify(input int slot);
    for (int track = next_track; track < tracks; track++) begin
      bit same;
      same = !expected_erased(track, slot);
      for (int index = 0; index < WORDS && same; index++)
        same = block_data[index] == expected_data(track, slot, index);
      if (same)
        return track;
    end
    return -1;
  endfunction

  task automatic judge_block(input bit erasure);
    int read;
    int track;
    bit cut;
    read  = reads - 1;
    track = read_track[read];
    cut   = cut_armed && cut_slot == word_slot;
    if (!erasure) begin
      if (cut)
        fail(G_RESET, $sformatf("slot %0d, cut by the clk_smp reset, ends with sb_erasure low", word_slot));
      if (track < 0) begin
        track = identify(word_slot);
        if (track < 0) begin
          fail(G_STREAM, $sformatf("read %0d slot %0d: stored block matches no remaining track of the case", read, word_slot));
          slot_outcome[read][word_slot] = STORED;
          return;
        end
        assign_track(read, track);
      end
      if (expected_erased(track, word_slot)) begin
        fail(G_STREAM, $sformatf("track %0d slot %0d: stored block where the case has an erasure (word 0 %08h)",
                                 track, word_slot, block_data[0]));
      end else begin
        for (int index = 0; index < WORDS; index++)
          if (block_data[index] !== expected_data(track, word_slot, index)) begin
            fail(G_STREAM, $sformatf("track %0d slot %0d word %0d: data %08h, expected %08h",
                                     track, word_slot, index, block_data[index], expected_data(track, word_slot, index)));
            break;
          end
        if (track == 0)
          first_track_correct++;
      end
      slot_outcome[read][word_slot] = STORED;
      blocks_stored++;
    end else begin
      for (int index = 0; index < WORDS; index++) begin
        if (cut && index <= cut_word) begin
          if (track >= 0 && block_data[index] !== 32'd0 && block_data[index] !== expected_data(track, word_slot, index))
            fail(G_RESET, $sformatf("slot %0d word %0d, offered before the clk_smp reset: data %08h, expected %08h",
                                    word_slot, index, block_data[index], expected_data(track, word_slot, index)));
        end else if (block_data[index] !== 32'd0) begin
          fail(cut ? G_RESET : G_STREAM, $sformatf("read %0d slot %0d word %0d: erased slot carries data %08h",
                                                   read, word_slot, index, block_data[index]));
        end
      end
      if (exact_order && !cut && track >= 0 && !expected_erased(track, word_slot))
        fail(G_STREAM, $sformatf("track %0d slot %0d: erasure where the case has a stored block", track, word_slot));
      slot_outcome[read][word_slot] = ERASED;
      blocks_erased++;
    end
    if (cut)
      cut_blocks++;
  endtask

  task automatic take_word();
    int read;
    words_seen++;
    last_word_time = $realtime;
    if (!reading) begin
      if (sb_id !== 8'd0) begin
        fail(G_STREAM, $sformatf("a word of slot %0d arrives outside a read (reads must begin at slot 0)", sb_id));
        return;
      end
      begin_read();
    end else if (sb_id === 8'd0 && word_slot != 0) begin
      if (read_epoch[reads - 1] == reset_epoch)
        fail(G_STREAM, $sformatf("read %0d restarts at slot 0 from slot %0d word %0d with no reset", reads - 1, word_slot, word_index));
      finish_read(1'b0);
      begin_read();
    end
    read = reads - 1;
    if (sb_id !== 8'(word_slot))
      fail(G_STREAM, $sformatf("read %0d: word of slot %0d where slot %0d word %0d was due", read, sb_id, word_slot, word_index));
    if (sb_last !== (word_index == WORDS - 1))
      fail(G_STREAM, $sformatf("read %0d slot %0d word %0d: sb_last is %b", read, word_slot, word_index, sb_last));
    block_data[word_index] = sb_data;
    // The position may step as soon as the slot's last word is issued, which can be a FIFO ahead of the port.
    if (word_index == 0)
      pass_early[read][word_slot] = $realtime;
    if (word_index < WORDS - 1) begin
      word_index++;
      return;
    end

    judge_block(sb_erasure);
    pass_late[read][word_slot] = $realtime;
    word_index = 0;
    if (cut_armed && cut_slot == word_slot) begin
      finish_read(1'b0);
      return;
    end
    word_slot++;
    if (word_slot == SLOTS)
      finish_read(1'b1);
  endtask

  // STREAM MONITOR
  bit          offer_pending = 1'b0;
  logic [41:0] offer_word;

  always @(posedge clk_sys) begin
    sys_cycle++;
    if (unknown_check && $isunknown({sb_data, sb_id, sb_erasure, sb_last, sb_valid}))
      fail(G_UNKNOWN, $sformatf("stream outputs unknown at clk_sys cycle %0d", sys_cycle));
    if (checking) begin
      if (!rst_sys_n) begin
        if ({sb_valid, sb_data, sb_id, sb_erasure, sb_last} !== 43'd0)
          fail(G_RESET, "stream outputs not 0 while rst_sys_n is low");
        offer_pending = 1'b0;
      end else begin
        if (offer_pending) begin
          if (sb_valid !== 1'b1)
            fail(G_STREAM, $sformatf("sb_valid fell before slot %0d word %0d was taken", word_slot, word_index));
          else if ({sb_id, sb_erasure, sb_last, sb_data} !== offer_word)
            fail(G_STREAM, $sformatf("offered word changed while sb_ready was low (slot %0d word %0d)", word_slot, word_index));
        end
        if (sb_valid === 1'b1 && sb_ready === 1'b1)
          take_word();
        if (sb_ready !== 1'b1)
          ready_low_cycles++;
        offer_pending = sb_valid === 1'b1 && sb_ready !== 1'b1;
        offer_word    = {sb_id, sb_erasure, sb_last, sb_data};
      end
    end
  end

  always @(negedge rst_smp_n) begin
    if (checking) begin
      reset_epoch++;
      if (smp_resets < MAX_RESETS)
        smp_reset_fall[smp_resets] = $realtime;
      if (reading && !cut_armed) begin
        cut_armed = 1'b1;
        cut_slot  = word_slot;
        cut_word  = word_index;
      end
    end
  end

  always @(posedge rst_smp_n) begin
    if (checking && smp_resets < MAX_RESETS) begin
      smp_reset_rise[smp_resets] = $realtime;
      smp_resets++;
    end
  end

  always @(negedge rst_sys_n) begin
    if (checking) begin
      reset_epoch++;
      if (sys_resets < MAX_RESETS)
        sys_reset_fall[sys_resets] = $realtime;
      if (reading)
        finish_read(1'b0);
      offer_pending = 1'b0;
    end
  end

  always @(posedge rst_sys_n) begin
    if (checking && sys_resets < MAX_RESETS) begin
      sys_reset_rise[sys_resets] = $realtime;
      sys_resets++;
      reads_done_since_sys_reset = 0;
    end
  end

  // Outputs of a domain go to 0 as soon as its pin falls, before any clock edge.
  always @(negedge rst_sys_n) begin
    #1.0;
    if (checking && !rst_sys_n && {sb_valid, sb_data, sb_id, sb_erasure, sb_last} !== 43'd0)
      fail(G_RESET, "stream outputs not 0 at once when rst_sys_n falls");
  end

  always @(negedge rst_smp_n) begin
    #1.0;
    if (checking && !rst_smp_n && {servo_track_error, servo_error_valid, servo_sync_mark} !== 18'd0)
      fail(G_RESET, "servo outputs not 0 at once when rst_smp_n falls");
  end

  always @(negedge rst_ring_n) begin
    #1.0;
    if (checking && !rst_ring_n && {ring_out_frame, ring_out_data} !== 9'd0)
      fail(G_RESET, "ring outputs not 0 at once when rst_ring_n falls");
  end

  // SERVO MONITOR
  bit      servo_exact = 1'b1;
  bit      servo_quiet = 1'b0;
  int      servo_seen = 0;
  int      marks_seen = 0;
  bit      last_mark = 1'b0;
  bit      last_valid = 1'b0;
  int      gap_run = 0;
  int      mark_count [MAX_TRACKS];
  realtime mark_time  [MAX_TRACKS][MAX_MARKS];

  function automatic int window_now();
    for (int track = windows - 1; track >= 0; track--)
      if (adc_index >= open_index[track])
        return track;
    return -1;
  endfunction

  always @(posedge clk_smp) begin
    smp_cycle++;
    gap_run = (adc_gap === 1'b1) ? gap_run + 1 : 0;
    if (unknown_check && $isunknown({servo_track_error, servo_error_valid, servo_sync_mark, scan_out}))
      fail(G_UNKNOWN, $sformatf("servo or scan outputs unknown at clk_smp cycle %0d", smp_cycle));
    if (checking) begin
      if (!rst_smp_n && {servo_track_error, servo_error_valid, servo_sync_mark} !== 18'd0)
        fail(G_RESET, "servo outputs not 0 while rst_smp_n is low");
      if (servo_quiet) begin
        if (servo_error_valid === 1'b1)
          servo_quiet = 1'b0;
        else if (servo_track_error !== 16'd0)
          fail(G_RESET, "servo_track_error is not 0 between the clk_smp reset and the next value");
      end
      if (servo_sync_mark === 1'b1 && last_mark)
        fail(G_SERVO, "servo_sync_mark high for two cycles");
      if (servo_error_valid === 1'b1 && last_valid)
        fail(G_SERVO, "servo_error_valid high for two cycles");
      if (servo_sync_mark === 1'b1) begin
        int track;
        marks_seen++;
        track = window_now();
        if (track >= 0 && mark_count[track] < MAX_MARKS) begin
          mark_time[track][mark_count[track]] = $realtime;
          mark_count[track]++;
        end
        if (gap_run > DRAIN + 64)
          fail(G_SERVO, $sformatf("servo_sync_mark %0d cycles into a head gap", gap_run));
      end
      if (servo_error_valid === 1'b1) begin
        if (gap_run > 12)
          fail(G_SERVO, $sformatf("servo_error_valid %0d cycles into a head gap, from a window the gap cut", gap_run));
        if (servo_exact) begin
          if (servo_seen >= servo_length)
            fail(G_SERVO, $sformatf("servo value %0d (%04h) beyond the %0d of the case", servo_seen, servo_track_error, servo_length));
          else if (servo_track_error !== servo_file[servo_seen][15:0])
            fail(G_SERVO, $sformatf("servo value %0d is %04h, expected %04h", servo_seen, servo_track_error, servo_file[servo_seen][15:0]));
        end
        servo_seen++;
      end
      last_mark  = servo_sync_mark === 1'b1;
      last_valid = servo_error_valid === 1'b1;
    end
  end

  // RING MONITOR
  int         ring_edges = 0;
  bit         ring_armed = 1'b0;
  bit         ring_prev_armed = 1'b0;
  logic       ring_prev_frame = 1'b0;
  logic [7:0] ring_prev_data = 8'd0;
  int         ring_prev_position = -1;
  logic [7:0] ring_prev_header = 8'd0;
  int         ring_position = -1;
  logic [7:0] ring_header = 8'd0;
  logic [7:0] ring_read_value = 8'd0;
  int         ring_reads_seen = 0;
  int         ring_bytes_checked = 0;

  always @(posedge clk_ring) begin
    ring_cycle++;
    if (unknown_check && $isunknown({ring_out_data, ring_out_frame}))
      fail(G_UNKNOWN, $sformatf("ring outputs unknown at clk_ring cycle %0d", ring_cycle));
    if (rst_ring_n !== 1'b1) begin
      if (checking && {ring_out_frame, ring_out_data} !== 9'd0)
        fail(G_RESET, "ring outputs not 0 while rst_ring_n is low");
      ring_edges         = 0;
      ring_armed         = 1'b0;
      ring_prev_armed    = 1'b0;
      ring_prev_frame    = 1'b0;
      ring_prev_position = -1;
      ring_position      = -1;
    end else begin
      ring_edges++;

      // output of the byte taken at the previous edge
      if (checking) begin
        ring_bytes_checked++;
        if (!ring_prev_armed) begin
          if (ring_out_frame !== 1'b0)
            fail(G_RING, "ring_out_frame high before the node has taken a byte with frame low");
        end else if (ring_prev_frame && ring_prev_position == 2 && ring_prev_header == {CMD_READ, NODE}) begin
          if (ring_out_frame !== 1'b1)
            fail(G_RING, "read data leaves without its frame flag");
          ring_read_value = ring_out_data;
          ring_reads_seen++;
        end else if ({ring_out_frame, ring_out_data} !== {ring_prev_frame, ring_prev_data}) begin
          fail(G_RING, $sformatf("ring byte not forwarded: out %b %02h, expected %b %02h",
                                 ring_out_frame, ring_out_data, ring_prev_frame, ring_prev_data));
        end
      end

      // byte taken at this edge; the node leaves reset at the second edge after the pin rises
      ring_prev_armed = ring_armed;
      if (ring_in_frame)
        ring_position = ring_prev_frame ? ring_position + 1 : 0;
      else
        ring_position = -1;
      if (ring_position == 0)
        ring_header = ring_in_data;
      ring_prev_frame    = ring_in_frame;
      ring_prev_data     = ring_in_data;
      ring_prev_position = ring_position;
      ring_prev_header   = ring_header;
      if (!ring_in_frame && ring_edges >= 3)
        ring_armed = 1'b1;
    end
  end

  // RING DRIVER
  bit ring_busy = 1'b0;
  int ring_checks = 0;

  task automatic ring_byte(input logic frame, input logic [7:0] data);
    @(posedge clk_ring);
    #(ring_delay);
    ring_in_frame = frame;
    ring_in_data  = data;
  endtask

  task automatic ring_idle(input int count);
    repeat (count) ring_byte(1'b0, 8'd0);
  endtask

  task automatic ring_lock();
    wait (!ring_busy);
    ring_busy = 1'b1;
  endtask

  task automatic ring_unlock();
    ring_busy = 1'b0;
  endtask

  task automatic ring_frame(input logic [7:0] header, input logic [7:0] address, input logic [7:0] data, input int length);
    ring_lock();
    for (int i = 0; i < length; i++)
      ring_byte(1'b1, (i == 0) ? header : (i == 1) ? address : (i == 2) ? data : 8'(8'h5A + i));
    ring_byte(1'b0, 8'd0);
    ring_unlock();
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    ring_frame({CMD_WRITE, NODE}, address, data, 3);
  endtask

  // The node replaces byte 2 one edge after it takes it; the monitor sees it one edge later.
  task automatic ring_read(input logic [7:0] address, output logic [7:0] value);
    int count;
    ring_lock();
    count = ring_reads_seen;
    ring_byte(1'b1, {CMD_READ, NODE});
    ring_byte(1'b1, address);
    ring_byte(1'b1, 8'hEE);
    ring_byte(1'b0, 8'd0);
    @(posedge clk_ring);
    #1.0;
    ring_unlock();
    if (ring_reads_seen == count) begin
      fail(G_RING, $sformatf("no read data came back for register 0x%02h", address));
      value = 8'hXX;
    end else begin
      value = ring_read_value;
    end
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [7:0] value, input string what);
    logic [7:0] got;
    ring_read(address, got);
    ring_checks++;
    if (got !== value)
      fail(G_RING, $sformatf("%s: register 0x%02h reads %02h, expected %02h", what, address, got, value));
  endtask

  task automatic ring_expect_masked(input logic [7:0] address, input logic [7:0] mask, input logic [7:0] value, input string what);
    logic [7:0] got;
    ring_read(address, got);
    ring_checks++;
    if ((got & mask) !== value)
      fail(G_RING, $sformatf("%s: register 0x%02h reads %02h, expected %02h under mask %02h", what, address, got, value, mask));
  endtask

  task automatic ring_status_clear(input logic [7:0] expected, input string what);
    ring_expect(REG_RING_STATUS, expected, what);
    ring_write(REG_RING_STATUS, 8'hFF);
    ring_expect(REG_RING_STATUS, 8'h00, {what, ", after clearing"});
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(posedge clk_ring);
  endtask

  task automatic wait_sys(input int count);
    repeat (count) @(posedge clk_sys);
  endtask

  task automatic wait_smp(input int count);
    repeat (count) @(posedge clk_smp);
  endtask

  // BACKGROUND RING WRITES
  // Reset values written back at random spacing, so the channel keeps its settings.
  bit background_on = 1'b0;
  bit background_running = 1'b0;
  int background_writes = 0;

  task automatic background_writer();
    background_running = 1'b1;
    while (background_on) begin
      int pick;
      wait_ring(5 + int'(next_random() % 36));
      if (!background_on)
        break;
      pick = int'(next_random() % 5);
      case (pick)
        0: ring_write(REG_SMP_CONTROL, SMP_CONTROL_RESET);
        1: ring_write(REG_LOOP_GAIN, LOOP_GAIN_RESET);
        2: ring_write(REG_ADAPT_STEP, ADAPT_STEP_RESET);
        3: ring_write(REG_PILOT_SHIFT, PILOT_SHIFT_RESET);
        default: ring_expect(REG_LOOP_GAIN, LOOP_GAIN_RESET, "background read");
      endcase
      if (pick < 4)
        background_writes++;
    end
    background_running = 1'b0;
  endtask

  task automatic background_stop();
    background_on = 1'b0;
    wait (!background_running);
  endtask

  // TRACK RULES
  // A read owns the held copy from its track's end until its acknowledgement.
  function automatic realtime own_start(input int read);
    return (read_track[read] >= 0) ? end_time(read_track[read]) : read_begin[read] - 2000.0;
  endfunction

  bit marks_give_slots = 1'b0;

  // Block start of a slot: within 80 cycles after its sync mark (the ID ends 25 bits after the last
  // sync bit) where the marks map one to one on stored slots in ascending order, else anywhere in the window.
  function automatic realtime block_low(input int track, input int slot);
    int order = 0;
    if (marks_give_slots && mark_count[track] == stored_count(track)) begin
      for (int other = 0; other < slot; other++)
        if (!expected_erased(track, other))
          order++;
      return mark_time[track][order];
    end
    return open_time(track);
  endfunction

  function automatic realtime block_high(input int track, input int slot);
    if (marks_give_slots && mark_count[track] == stored_count(track))
      return block_low(track, slot) + 80.0 * smp_period;
    return end_time(track);
  endfunction

  function automatic bit drop_possible(input int track, input int slot);
    realtime low;
    realtime high;
    low  = block_low(track, slot);
    high = block_high(track, slot);
    for (int read = 0; read < reads; read++) begin
      if (read == read_of_track[track] || own_start(read) >= high)
        continue;
      if (pass_late[read][slot] + MARGIN > low)
        return 1'b1;
      if (low < read_end[read] + MARGIN && high > pass_early[read][SLOTS - 1])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit drop_certain(input int track, input int slot);
    realtime low;
    realtime high;
    low  = block_low(track, slot);
    high = block_high(track, slot);
    for (int read = 0; read < reads; read++)
      if (read != read_of_track[track] && own_start(read) + MARGIN < low && pass_early[read][slot] > high + MARGIN)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit loss_possible(input int track);
    for (int read = 0; read < reads; read++)
      if (read != read_of_track[track] && own_start(read) < end_time(track) + MARGIN && read_end[read] + MARGIN > end_time(track))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit loss_certain(input int track);
    for (int read = 0; read < reads; read++)
      if (read != read_of_track[track] && own_start(read) + MARGIN < end_time(track) && read_end[read] > end_time(track) + MARGIN)
        return 1'b1;
    return 1'b0;
  endfunction

  // A clk_smp reset touches the track it cuts into and any track held or being read; a clk_sys
  // reset touches only the latter.
  function automatic bit reset_touched(input int track);
    realtime done;
    done = (read_of_track[track] >= 0) ? read_end[read_of_track[track]] : 1.0e12;
    for (int i = 0; i < smp_resets; i++) begin
      if (smp_reset_fall[i] < end_time(track) + MARGIN && smp_reset_rise[i] + MARGIN > open_time(track) - MARGIN)
        return 1'b1;
      if (end_time(track) < smp_reset_fall[i] + MARGIN && done + MARGIN > smp_reset_fall[i])
        return 1'b1;
    end
    for (int i = 0; i < sys_resets; i++)
      if (end_time(track) < sys_reset_fall[i] + MARGIN && done + MARGIN > sys_reset_fall[i])
        return 1'b1;
    return 1'b0;
  endfunction

  int overruns_seen = 0;
  int overrun_low = 0;
  int overrun_high = 0;
  int lost_seen = 0;
  int touched_tracks = 0;

  // Reads that carried no stored block belong to the earliest unread track that had ended before them.
  task automatic place_unknown_reads();
    for (int read = 0; read < reads; read++) begin
      if (read_track[read] >= 0)
        continue;
      for (int track = 0; track < tracks; track++) begin
        bit later_taken = 1'b0;
        for (int other = track + 1; other < tracks; other++)
          if (read_of_track[other] >= 0 && read_of_track[other] < read)
            later_taken = 1'b1;
        if (read_of_track[track] < 0 && !later_taken && end_time(track) < read_begin[read] + MARGIN) begin
          read_track[read] = track;
          read_of_track[track] = read;
          break;
        end
      end
      if (read_track[read] < 0)
        fail(G_STREAM, $sformatf("read %0d (all erasures) belongs to no track of the case", read));
    end
  endtask

  task automatic judge_tracks();
    place_unknown_reads();
    for (int track = 0; track < tracks; track++) begin
      int read;
      bit touched;
      read    = read_of_track[track];
      touched = reset_touched(track);
      if (touched)
        touched_tracks++;
      if (read < 0) begin
        if (touched)
          continue;
        if (exact_order || !loss_possible(track)) begin
          fail(G_STREAM, $sformatf("track %0d was never read, though the reader was free at its end", track));
          continue;
        end
        lost_seen++;
        for (int slot = 0; slot < SLOTS; slot++)
          if (!expected_erased(track, slot)) begin
            if (drop_certain(track, slot))
              overrun_low++;
            if (drop_possible(track, slot))
              overrun_high++;
          end
        continue;
      end
      if (!read_whole[read] && !touched)
        fail(G_STREAM, $sformatf("the read of track %0d ended at slot %0d with no reset", track, word_slot));
      if (touched)
        continue;
      if (loss_certain(track))
        fail(G_STREAM, $sformatf("track %0d was read, though the reader owned the held copy at its end", track));
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (expected_erased(track, slot))
          continue;
        if (slot_outcome[read][slot] == ERASED) begin
          if (exact_order || !drop_possible(track, slot))
            fail(G_STREAM, $sformatf("track %0d slot %0d streamed as an erasure, though the reader had passed the slot",
                                     track, slot));
          overruns_seen++;
        end else if (slot_outcome[read][slot] == STORED && drop_certain(track, slot)) begin
          fail(G_STREAM, $sformatf("track %0d slot %0d was stored, though the reader had not passed the slot", track, slot));
        end
      end
    end
    overrun_low  += overruns_seen;
    overrun_high += overruns_seen;
  endtask

  // REGISTER CHECKS
  task automatic check_reset_values(input string what);
    ring_expect(REG_IDENT, 8'hA5, what);
    ring_expect(REG_RING_STATUS, 8'h00, what);
    ring_expect(REG_SMP_CONTROL, SMP_CONTROL_RESET, what);
    ring_expect(REG_LOOP_GAIN, LOOP_GAIN_RESET, what);
    ring_expect(REG_ADAPT_STEP, ADAPT_STEP_RESET, what);
    ring_expect(REG_PILOT_SHIFT, PILOT_SHIFT_RESET, what);
    ring_expect(REG_SYS_CONTROL, SYS_CONTROL_RESET, what);
  endtask

  task automatic check_idle_status(input string what);
    check_reset_values(what);
    ring_expect(REG_SMP_STATUS, 8'h00, what);
    ring_expect(REG_BLOCKS_STORED, 8'h00, what);
    ring_expect(REG_OVERRUN_COUNT, 8'h00, what);
    ring_expect(REG_LOST_TRACKS, 8'h00, what);
    ring_expect(REG_BAD_ID_COUNT, 8'h00, what);
    ring_expect(REG_TRACKS_READ, 8'h00, what);
    ring_expect(REG_SYS_STATUS, 8'h00, what);
    ring_expect(8'h02, 8'h00, {what, ", unused address"});
    ring_expect(8'h3F, 8'h00, {what, ", unused address"});
    ring_expect(8'hC7, 8'h00, {what, ", unused address"});
  endtask

  // RESET HELPERS
  // The pins move between clock edges, as an asynchronous reset would.
  task automatic pulse_reset(input int which, input realtime width);
    #(3.3);
    case (which)
      0: rst_smp_n = 1'b0;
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

  // Hold the stream with a word of a stored block offered in mid-block.
  task automatic hold_mid_block(input int first_slot);
    forever begin
      @(posedge clk_sys);
      #0.1;
      if (reading && word_slot >= first_slot && word_index == 5 && read_track[reads - 1] >= 0)
        if (!expected_erased(read_track[reads - 1], word_slot))
          break;
    end
    ready_hold = 1'b1;
    wait_sys(3);
    if (sb_valid !== 1'b1)
      fail(G_STREAM, "no word offered while the stream is held in mid-block");
  endtask

  // COMMON RUN STEPS
  task automatic start_tape();
    adc_start = 1'b1;
    wait (adc_index >= 0);
  endtask

  task automatic wait_readout(input int limit);
    int start;
    wait (adc_done);
    start = sys_cycle;
    if (exact_order) begin
      while (sys_cycle - start < limit && !(reads_done >= tracks && !reading))
        @(posedge clk_sys);
    end else begin
      while (sys_cycle - start < limit
             && !(!reading && $realtime > end_time(tracks - 1) + 4000.0 && $realtime > last_word_time + 20000.0))
        @(posedge clk_sys);
    end
    wait_sys(300);
    wait_ring(20);
  endtask

  task automatic check_counts(input bit marks, input bit servo);
    if (marks && marks_seen != marks_expected)
      fail(G_SERVO, $sformatf("%0d sync marks, expected %0d", marks_seen, marks_expected));
    if (servo && servo_seen != servo_length)
      fail(G_SERVO, $sformatf("%0d servo values, expected %0d", servo_seen, servo_length));
  endtask

  task automatic check_exact_stream();
    if (words_seen != stream_length)
      fail(G_STREAM, $sformatf("%0d words streamed, expected %0d", words_seen, stream_length));
    if (reads_done != tracks)
      fail(G_STREAM, $sformatf("%0d tracks read in full, expected %0d", reads_done, tracks));
  endtask

  // Counters restart with a clk_smp reset, and tracks that a reset touched are left out of the rules.
  task automatic check_final_registers(input int bad_ids);
    logic [7:0] value;
    ring_expect(REG_IDENT, 8'hA5, "end of run");
    ring_expect(REG_SMP_CONTROL, SMP_CONTROL_RESET, "end of run");
    ring_expect(REG_LOOP_GAIN, LOOP_GAIN_RESET, "end of run");
    ring_expect(REG_ADAPT_STEP, ADAPT_STEP_RESET, "end of run");
    ring_expect(REG_PILOT_SHIFT, PILOT_SHIFT_RESET, "end of run");
    ring_expect(REG_SYS_CONTROL, SYS_CONTROL_RESET, "end of run");
    ring_expect(REG_SYS_STATUS, 8'h00, "end of run, reader idle");
    ring_expect_masked(REG_SMP_STATUS, 8'h03, 8'h00, "end of run, window closed and no block");
    ring_expect(REG_RING_STATUS, 8'h00, "end of run");
    ring_expect(REG_BLOCKS_STORED, 8'h00, "end of run, map cleared at the track end");
    ring_expect(REG_TRACKS_READ, 8'(reads_done_since_sys_reset), "end of run, tracks streamed in full");
    ring_expect(REG_LOST_TRACKS, 8'(lost_seen), "end of run, lost tracks");
    ring_read(REG_OVERRUN_COUNT, value);
    ring_checks++;
    if (int'(value) < overrun_low || int'(value) > overrun_high)
      fail(G_RING, $sformatf("OVERRUN_COUNT is %0d, expected %0d to %0d", value, overrun_low, overrun_high));
    if (bad_ids >= 0)
      ring_expect(REG_BAD_ID_COUNT, 8'(bad_ids), "end of run, failing IDs");
  endtask

  // WORKLOAD, FAST, SLOW, DROPOUT AND GAPS
  task automatic run_plain(input bit background, input int bad_ids);
    check_idle_status("after reset");
    start_tape();
    if (background) begin
      background_start();
      wait (adc_done);
      background_stop();
    end
    wait_readout(readout_cycles * 2 + 2000);
    judge_tracks();
    check_exact_stream();
    check_counts(1'b1, 1'b1);
    check_final_registers(bad_ids);
    if (background)
      $display("ring: %0d writes of the reset values during the tape", background_writes);
  endtask

  task automatic report_figure();
    int measured;
    real span;
    measured = first_track_correct;
    if (measured > int'(meta[6][31:0]))
      measured = int'(meta[6][31:0]);
    span = real'(int'(meta[5][31:0]) - int'(meta[4][31:0]));
    if (measured < 2) begin
      fail(G_FIGURE, $sformatf("only %0d measured blocks delivered correctly", measured));
      return;
    end
    $display("FIGURE cycles_per_block %0.2f", span / real'(measured - 1));
    if (span / real'(measured - 1) > 1500.0)
      fail(G_FIGURE, $sformatf("cycles_per_block %0.2f is over 1500", span / real'(measured - 1)));
    if (ready_low_cycles != 0)
      fail(G_FIGURE, "sb_ready was low during the workload");
    $display("figure: %0d of %0d measured blocks correct over %0.0f cycles", measured, int'(meta[6][31:0]), span);
  endtask

  // Window state, block count and the empty map after each track end.
  task automatic gap_status_checks();
    for (int track = 0; track < tracks; track++) begin
      wait_adc(close_index[track] - 100);
      ring_expect_masked(REG_SMP_STATUS, 8'h03, 8'h01, $sformatf("track %0d, window open after its last block", track));
      ring_expect(REG_BLOCKS_STORED, 8'(stored_count(track)), $sformatf("track %0d, blocks stored", track));
      wait_adc(close_index[track] + DRAIN + 120);
      if (track + 1 == tracks || open_index[track + 1] >= close_index[track] + DRAIN + 250) begin
        ring_expect_masked(REG_SMP_STATUS, 8'h03, 8'h00, $sformatf("head gap after track %0d", track));
        ring_expect(REG_BLOCKS_STORED, 8'h00, $sformatf("head gap after track %0d, map cleared", track));
      end

      // A block cut by the window and still open after the drain must be dropped when the next
      // window opens, so the deframer is out of it well inside the next preamble.
      if (track + 1 < tracks && open_index[track + 1] > close_index[track] + DRAIN) begin
        wait_adc(open_index[track + 1] + 300);
        ring_expect_masked(REG_SMP_STATUS, 8'h03, 8'h01, $sformatf("track %0d preamble, no block open", track + 1));
      end
    end
  endtask

  task automatic run_gaps();
    check_idle_status("after reset");
    start_tape();
    gap_status_checks();
    wait_readout(readout_cycles * 2 + 2000);
    judge_tracks();
    check_exact_stream();
    check_counts(1'b1, 1'b1);
    check_final_registers(0);
  endtask

  // STALLS
  // Hold the first read at slot 0 until the second track's first block has started, which drops that
  // block. Then hold the second read through the whole third track, which loses it.
  task automatic run_stalls();
    logic [7:0] value;
    exact_order      = 1'b0;
    marks_give_slots = 1'b1;
    check_idle_status("after reset");
    start_tape();

    wait_adc(close_index[0]);
    ready_hold = 1'b1;
    wait (mark_count[1] >= 1);
    wait_smp(140);
    if (reading || reads != 0)
      fail(G_STREAM, "the stream moved while sb_ready was held low");
    ready_hold = 1'b0;

    wait (reads_done >= 1);
    ready_hold = 1'b1;
    wait_adc(close_index[2] + DRAIN + 200);
    ring_expect(REG_SYS_STATUS, 8'h01, "reader busy while the stream is held");
    ring_read(REG_LOST_TRACKS, value);
    if (value == 8'd0)
      fail(G_STREAM, "the third track ended while the reader was held, but LOST_TRACKS is 0");
    ready_hold = 1'b0;

    wait_readout(readout_cycles * 3 + 8000);
    judge_tracks();
    check_counts(1'b1, 1'b1);
    if (overruns_seen == 0)
      fail(G_STREAM, "no block of a streamed track was dropped for an overrun");
    if (!drop_certain(1, 0))
      fail(G_SETUP, "the stall did not hold the reader at slot 0 through the start of the second track's first block");
    if (lost_seen == 0)
      fail(G_STREAM, "no track was lost");
    check_final_registers(0);
    $display("stalls: %0d blocks dropped in streamed tracks, %0d tracks lost, OVERRUN_COUNT allowed %0d to %0d",
             overruns_seen, lost_seen, overrun_low, overrun_high);
    $display("stalls: first read ended %0.0f ns before the second track's end", end_time(1) - read_end[0]);
  endtask

  // RING
  task automatic ring_register_patterns();
    ring_write(REG_SMP_CONTROL, 8'hFC);
    ring_expect(REG_SMP_CONTROL, 8'h00, "read after write, unlisted bits");
    ring_write(REG_SMP_CONTROL, 8'h01);
    ring_expect(REG_SMP_CONTROL, 8'h01, "read after write");
    ring_write(REG_SMP_CONTROL, SMP_CONTROL_RESET);
    ring_expect(REG_SMP_CONTROL, SMP_CONTROL_RESET, "read after write");
    ring_write(REG_LOOP_GAIN, 8'h5A);
    ring_expect(REG_LOOP_GAIN, 8'h5A, "read after write");
    ring_write(REG_LOOP_GAIN, LOOP_GAIN_RESET);
    ring_expect(REG_LOOP_GAIN, LOOP_GAIN_RESET, "read after write");
    ring_write(REG_ADAPT_STEP, 8'hC3);
    ring_expect(REG_ADAPT_STEP, 8'hC3, "read after write");
    ring_write(REG_ADAPT_STEP, ADAPT_STEP_RESET);
    ring_expect(REG_ADAPT_STEP, ADAPT_STEP_RESET, "read after write");
    ring_write(REG_PILOT_SHIFT, 8'hEA);
    ring_expect(REG_PILOT_SHIFT, 8'h0A, "read after write, unlisted bits");
    ring_write(REG_PILOT_SHIFT, PILOT_SHIFT_RESET);
    ring_expect(REG_PILOT_SHIFT, PILOT_SHIFT_RESET, "read after write");
    ring_write(REG_SYS_CONTROL, 8'hFE);
    ring_expect(REG_SYS_CONTROL, 8'h00, "read after write, unlisted bits");
    ring_write(REG_SYS_CONTROL, SYS_CONTROL_RESET);
    ring_expect(REG_SYS_CONTROL, SYS_CONTROL_RESET, "read after write");

    // read-only and unused addresses ignore writes
    ring_write(REG_IDENT, 8'h00);
    ring_write(REG_OVERRUN_COUNT, 8'h55);
    ring_write(8'h05, 8'h77);
    ring_expect(REG_IDENT, 8'hA5, "IDENT after a write");
    ring_expect(REG_OVERRUN_COUNT, 8'h00, "OVERRUN_COUNT after a write");
    ring_expect(8'h05, 8'h00, "unused address after a write");

    // frames the node must pass unchanged and not act on
    ring_frame({CMD_WRITE, OTHER}, REG_ADAPT_STEP, 8'h11, 3);
    ring_frame({CMD_READ, OTHER}, REG_IDENT, 8'h3C, 3);
    ring_frame({2'b00, NODE}, REG_ADAPT_STEP, 8'h22, 3);
    ring_frame({2'b11, NODE}, REG_ADAPT_STEP, 8'h33, 3);
    ring_frame({CMD_WRITE, NODE}, REG_ADAPT_STEP, 8'h44, 2);
    ring_frame({CMD_READ, NODE}, REG_IDENT, 8'h00, 2);
    ring_expect(REG_ADAPT_STEP, ADAPT_STEP_RESET, "after frames that must not act");

    // a long frame acts on its first three bytes and forwards the rest
    ring_frame({CMD_WRITE, NODE}, REG_LOOP_GAIN, 8'h21, 7);
    ring_expect(REG_LOOP_GAIN, 8'h21, "long write frame");
    ring_lock();
    ring_byte(1'b1, {CMD_READ, NODE});
    ring_byte(1'b1, REG_LOOP_GAIN);
    ring_byte(1'b1, 8'h00);
    ring_byte(1'b1, 8'h99);
    ring_byte(1'b1, 8'h98);
    ring_byte(1'b0, 8'h37);
    ring_byte(1'b0, 8'h00);
    ring_unlock();
    ring_checks++;
    if (ring_read_value !== 8'h21)
      fail(G_RING, $sformatf("long read frame returns %02h, expected 21", ring_read_value));
    ring_write(REG_LOOP_GAIN, LOOP_GAIN_RESET);
    ring_idle(4);
  endtask

  task automatic ring_spacing_checks();
    logic [7:0] status;
    logic [7:0] value;

    // writes 8 cycles apart are always taken
    ring_write(REG_ADAPT_STEP, 8'h12);
    ring_idle(4);
    ring_write(REG_ADAPT_STEP, 8'h34);
    ring_idle(8);
    ring_expect(REG_ADAPT_STEP, 8'h34, "writes 8 cycles apart");
    ring_expect(REG_RING_STATUS, 8'h00, "writes 8 cycles apart");

    // writes to two domains at the minimum frame distance are independent
    ring_write(REG_ADAPT_STEP, ADAPT_STEP_RESET);
    ring_write(REG_SYS_CONTROL, SYS_CONTROL_RESET);
    ring_idle(8);
    ring_expect(REG_ADAPT_STEP, ADAPT_STEP_RESET, "writes to two domains");
    ring_expect(REG_RING_STATUS, 8'h00, "writes to two domains");

    // back to back: the second is taken or dropped with bit 0, and the read agrees
    ring_write(REG_PILOT_SHIFT, 8'h05);
    ring_write(REG_PILOT_SHIFT, 8'h06);
    ring_read(REG_PILOT_SHIFT, value);
    ring_read(REG_RING_STATUS, status);
    ring_checks++;
    if (!((status == SMP_QUEUE_BUSY && value == 8'h05) || (status == 8'h00 && value == 8'h06)))
      fail(G_RING, $sformatf("back-to-back writes: PILOT_SHIFT %02h with RING_STATUS %02h", value, status));
    if (status == 8'h00)
      $display("ring: the second of two back-to-back writes to one domain was taken");
    else
      $display("ring: the second of two back-to-back writes to one domain was dropped");
    ring_write(REG_RING_STATUS, 8'hFF);
    ring_idle(8);
    ring_write(REG_PILOT_SHIFT, PILOT_SHIFT_RESET);
    ring_idle(8);
    ring_expect(REG_RING_STATUS, 8'h00, "after back-to-back writes");
  endtask

  // Writes to a domain held in reset are dropped with bit 1 or bit 4, and its shadow keeps the reset value.
  task automatic ring_domain_reset_checks();
    #(3.3);
    rst_smp_n = 1'b0;
    wait_ring(4);
    ring_write(REG_SMP_CONTROL, 8'h00);
    ring_expect(REG_SMP_CONTROL, SMP_CONTROL_RESET, "write to smp in reset");
    ring_expect(REG_SMP_STATUS, 8'h00, "smp in reset");
    #(3.3);
    rst_smp_n = 1'b1;
    wait_ring(8);
    ring_expect(REG_SMP_CONTROL, SMP_CONTROL_RESET, "after smp reset");
    ring_status_clear(SMP_IN_RESET, "write to smp in reset");

    #(3.3);
    rst_sys_n = 1'b0;
    wait_ring(4);
    ring_write(REG_SYS_CONTROL, 8'h00);
    ring_expect(REG_SYS_CONTROL, SYS_CONTROL_RESET, "write to sys in reset");
    #(3.3);
    rst_sys_n = 1'b1;
    wait_ring(8);
    ring_expect(REG_SYS_CONTROL, SYS_CONTROL_RESET, "after sys reset");
    ring_expect(REG_RING_STATUS, SYS_IN_RESET, "write to sys in reset");
  endtask

  // A frame cut by the ring reset is not acted on, and one still running when the reset ends is dropped whole.
  task automatic ring_reset_mid_frame(input logic [7:0] address, input logic [7:0] data);
    ring_lock();
    ring_byte(1'b1, {CMD_WRITE, NODE});
    ring_byte(1'b1, address);
    fork
      pulse_reset(2, 300.0);
      for (int i = 0; i < 10; i++)
        ring_byte(1'b1, (i == 0) ? data : 8'(8'hA0 + i));
    join
    ring_byte(1'b1, {CMD_WRITE, NODE});
    ring_byte(1'b1, address);
    ring_byte(1'b1, data);
    ring_byte(1'b0, 8'd0);
    ring_unlock();
    ring_resets++;
  endtask

  // The reset ends at the second edge after the pin rises, so the first byte after it is taken
  // at the third edge. Frame low there and a header one cycle later must be decoded.
  task automatic ring_reset_first_access();
    ring_lock();
    pulse_reset(2, 260.0);
    @(posedge clk_ring);
    @(posedge clk_ring);
    #(ring_delay);
    ring_in_frame = 1'b0;
    ring_in_data  = 8'd0;
    ring_unlock();
    ring_resets++;
    ring_expect(REG_IDENT, 8'hA5, "frame in the second cycle after the ring reset");
  endtask

  task automatic ring_prologue();
    check_idle_status("after reset");
    ring_register_patterns();
    ring_spacing_checks();
    ring_domain_reset_checks();

    // a ring reset in mid-frame just after writes to both domains, with a flag still set
    ring_write(REG_ADAPT_STEP, 8'h5C);
    ring_write(REG_SYS_CONTROL, 8'h00);
    ring_idle(8);
    ring_reset_mid_frame(REG_LOOP_GAIN, 8'h0F);
    ring_idle(2);
    check_reset_values("after a ring reset in mid-frame");
    ring_reset_first_access();

    // clk_smp stopped before the tape: the write is taken late and a second one is dropped
    smp_stopped = 1'b1;
    wait_ring(4);
    ring_write(REG_ADAPT_STEP, 8'h66);
    wait_ring(24);
    ring_expect(REG_RING_STATUS, SMP_LATE, "no acknowledgement 16 ring cycles after the write");
    ring_write(REG_ADAPT_STEP, 8'h67);
    ring_expect(REG_ADAPT_STEP, 8'h66, "second write with clk_smp stopped");
    wait_ring(10);
    smp_stopped = 1'b0;
    wait_ring(20);
    ring_status_clear(SMP_QUEUE_BUSY | SMP_LATE, "clk_smp stopped and restarted");
    ring_write(REG_ADAPT_STEP, ADAPT_STEP_RESET);
    ring_idle(8);

    // clk_sys stopped: the same, and the first write lands when the clock returns
    sys_stopped = 1'b1;
    wait_ring(10);
    ring_write(REG_SYS_CONTROL, 8'h00);
    ring_expect(REG_SYS_CONTROL, 8'h00, "write with clk_sys stopped");
    wait_ring(24);
    ring_expect(REG_RING_STATUS, SYS_LATE, "no acknowledgement 16 ring cycles after the write");
    ring_write(REG_SYS_CONTROL, 8'h01);
    ring_expect(REG_SYS_CONTROL, 8'h00, "second write with clk_sys stopped");
    wait_ring(30);
    sys_stopped = 1'b0;
    wait_ring(20);
    ring_status_clear(SYS_QUEUE_BUSY | SYS_LATE, "clk_sys stopped and restarted");
  endtask

  task automatic background_start();
    background_on = 1'b1;
    fork
      background_writer();
    join_none
  endtask

  // Writes in the drain and in the head gap after the first track. SYS_CONTROL is 0 from the write made
  // with clk_sys stopped, so the first track waits for read_enable, which shows that write has landed.
  task automatic ring_gap_writes();
    wait_adc(close_index[0] + 20);
    ring_write(REG_PILOT_SHIFT, PILOT_SHIFT_RESET);
    ring_idle(8);
    ring_write(REG_ADAPT_STEP, ADAPT_STEP_RESET);

    wait_adc(close_index[0] + DRAIN + 150);
    if (reads != 0)
      fail(G_RING, "the reader started a track with read_enable written 0");
    ring_expect(REG_SYS_STATUS, 8'h00, "read_enable 0 at a track end");
    ring_write(REG_SYS_CONTROL, SYS_CONTROL_RESET);
    wait_ring(10);
    if (!reading)
      fail(G_RING, "the reader did not start after read_enable was written 1");
    ring_expect(REG_SYS_STATUS, 8'h01, "reader busy");

    ring_write(REG_ADAPT_STEP, 8'h37);
    ring_expect(REG_ADAPT_STEP, 8'h37, "write in a head gap");
    ring_idle(4);
    ring_write(REG_LOOP_GAIN, 8'h9A);
    ring_expect(REG_LOOP_GAIN, 8'h9A, "write in a head gap");
    ring_idle(4);
    ring_write(REG_ADAPT_STEP, ADAPT_STEP_RESET);
    ring_idle(8);
    ring_write(REG_LOOP_GAIN, LOOP_GAIN_RESET);
    ring_idle(8);
    ring_expect(REG_ADAPT_STEP, ADAPT_STEP_RESET, "write in a head gap");
    ring_expect(REG_RING_STATUS, 8'h00, "writes in a head gap, none late");
    if (adc_index >= open_index[1])
      fail(G_SETUP, "the head gap ended before the ring writes in it were done");
  endtask

  task automatic run_ring();
    ring_prologue();
    start_tape();
    background_start();
    wait_adc(close_index[0]);
    background_stop();
    ring_gap_writes();
    background_start();
    wait (adc_done);
    background_stop();

    wait_readout(readout_cycles * 2 + 2000);
    judge_tracks();
    check_exact_stream();
    check_counts(1'b1, 1'b1);
    check_final_registers(0);
    $display("ring: %0d writes of the reset values during the tape", background_writes);
  endtask

  // RESET RUNS
  // The stream is held in a stored slot of the first track from early in its read until the second
  // track has recorded for a while, so the reset meets both a held word and a running channel.
  task automatic hold_until_second_track();
    ready_low_percent = 40;
    start_tape();
    hold_mid_block(3);
    wait_adc(open_index[1] + 3000);
  endtask

  task automatic run_reset_smp();
    exact_order = 1'b0;
    check_idle_status("after reset");
    hold_until_second_track();
    servo_exact = 1'b0;
    ring_write(REG_ADAPT_STEP, 8'h5A);
    ring_expect(REG_ADAPT_STEP, 8'h5A, "before the clk_smp reset");

    fork
      pulse_reset(0, 600.0);
      begin
        wait (!rst_smp_n);
        servo_quiet = 1'b1;
        wait_ring(2);
        ring_write(REG_SMP_CONTROL, 8'h00);
      end
      begin
        wait (!rst_smp_n);
        wait_sys(8);
        if (sb_valid !== 1'b1)
          fail(G_RESET, "the offered word was withdrawn at the clk_smp reset");
      end
    join

    // first cycle after the reset: a stream transfer and a ring frame
    ready_low_percent = 0;
    wait_smp(2);
    ready_hold = 1'b0;
    ring_expect(REG_SMP_CONTROL, SMP_CONTROL_RESET, "first frame after the clk_smp reset");
    ring_expect(REG_ADAPT_STEP, ADAPT_STEP_RESET, "after the clk_smp reset, shadow reset");
    ring_status_clear(SMP_IN_RESET, "write during the clk_smp reset");

    wait_readout(readout_cycles * 3 + 4000);
    judge_tracks();
    if (cut_blocks != 1)
      fail(G_RESET, $sformatf("%0d blocks finished as cut by the clk_smp reset, expected 1", cut_blocks));
    if (read_of_track[tracks - 1] < 0 || !read_whole[read_of_track[tracks - 1]])
      fail(G_RESET, "the last track, recorded after the clk_smp reset, was not streamed in full");
    check_final_registers(-1);
    $display("reset_smp: cut at slot %0d word %0d, %0d tracks touched by the reset", cut_slot, cut_word, touched_tracks);
  endtask

  task automatic run_reset_sys();
    exact_order = 1'b0;
    check_idle_status("after reset");
    hold_until_second_track();
    ring_write(REG_SYS_CONTROL, 8'h00);
    ring_expect(REG_SYS_CONTROL, 8'h00, "before the clk_sys reset");

    fork
      pulse_reset(1, 600.0);
      begin
        wait (!rst_sys_n);
        wait_ring(2);
        ring_write(REG_SYS_CONTROL, 8'h00);
      end
    join

    // first cycle after the reset: sb_ready high and a ring frame
    ready_low_percent = 0;
    ready_hold = 1'b0;
    wait_sys(2);
    ring_expect(REG_SYS_CONTROL, SYS_CONTROL_RESET, "first frame after the clk_sys reset");
    wait_ring(20);
    ring_expect(REG_TRACKS_READ, 8'h00, "after the clk_sys reset");
    ring_expect(REG_SYS_STATUS, 8'h00, "after the clk_sys reset");
    ring_status_clear(SYS_IN_RESET, "write during the clk_sys reset");
    if (reading || sb_valid === 1'b1)
      fail(G_RESET, "the stream went on after the clk_sys reset");

    wait_readout(readout_cycles * 3 + 4000);
    judge_tracks();
    check_counts(1'b1, 1'b1);
    for (int track = 1; track < tracks; track++)
      if (read_of_track[track] < 0 || !read_whole[read_of_track[track]])
        fail(G_RESET, $sformatf("track %0d, ended after the clk_sys reset, was not streamed in full", track));
    check_final_registers(0);
    $display("reset_sys: %0d tracks touched by the reset, %0d blocks dropped for overruns", touched_tracks, overruns_seen);
  endtask

  // In the head gap after the first track, with the stream busy: odd writes to each domain, one of
  // them clearing read_enable, then the ring reset in mid-frame and again with an access right after it.
  task automatic run_reset_ring();
    check_idle_status("after reset");
    start_tape();

    wait_adc(close_index[0] + DRAIN + 40);
    if (!reading)
      fail(G_SETUP, "the first track is not streaming in the head gap");
    ring_write(REG_PILOT_SHIFT, 8'h02);
    ring_idle(4);
    ring_write(REG_SYS_CONTROL, 8'h00);
    ring_idle(4);
    ring_write(REG_ADAPT_STEP, 8'h11);
    ring_idle(8);
    ring_write(REG_SMP_CONTROL, 8'h00);
    ring_idle(8);
    ring_expect(REG_PILOT_SHIFT, 8'h02, "before the ring reset");
    ring_expect(REG_SYS_CONTROL, 8'h00, "before the ring reset");
    ring_reset_mid_frame(REG_PILOT_SHIFT, 8'h1F);
    ring_idle(2);
    check_reset_values("after the ring reset in mid-frame");
    ring_reset_first_access();
    check_reset_values("after the second ring reset");
    if (adc_index >= open_index[1])
      fail(G_SETUP, "the head gap ended before the ring resets in it were done");

    wait_readout(readout_cycles * 2 + 2000);
    judge_tracks();
    check_exact_stream();
    check_counts(1'b1, 1'b1);
    check_final_registers(0);
  endtask

  // MAIN
  initial begin
    real value;
    for (int i = 0; i < GROUPS; i++)
      group_errors[i] = 0;
    for (int i = 0; i < MAX_TRACKS; i++) begin
      read_of_track[i] = -1;
      mark_count[i] = 0;
    end
    rst_smp_n     = 1'b1;
    rst_sys_n     = 1'b1;
    rst_ring_n    = 1'b1;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = 8'd0;
    ring_in_frame = 1'b0;
    ring_in_data  = 8'd0;

    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("period_ns=%f", value))
      smp_period = value;
    if ($value$plusargs("case=%s", case_name)) begin
    end
    if ($value$plusargs("cases=%s", case_dir)) begin
    end
    keep_going = $test$plusargs("keep_going");
    if (smp_period < 2.0 * adc_delay)
      adc_delay = smp_period / 2.2;
    if (case_name == "")
      case (test_name)
        "ring", "reset_smp", "reset_sys", "reset_ring": case_name = "gaps";
        default: case_name = test_name;
      endcase
    $display("run %s on case %s, clk_smp %0.3f ns, clk_sys %0.3f ns, clk_ring %0.3f ns",
             test_name, case_name, smp_period, sys_period, ring_period);

    load_case();
    watchdog_ns = adc_cycles * smp_period + 3.0 * readout_cycles * sys_period + 1.5e6;

    // Flops behind closed gates see no clock in reset, so their reset net must fall. A first pulse
    // takes the synchronizer outputs high from any start state, and the second one resets the design.
    #(5.0);
    rst_smp_n  = 1'b0;
    rst_sys_n  = 1'b0;
    rst_ring_n = 1'b0;
    #(100.0);
    rst_smp_n  = 1'b1;
    rst_sys_n  = 1'b1;
    rst_ring_n = 1'b1;
    #(250.0);
    rst_smp_n  = 1'b0;
    rst_sys_n  = 1'b0;
    rst_ring_n = 1'b0;
    #(300.0);
    rst_ring_n = 1'b1;
    #(37.0);
    rst_sys_n = 1'b1;
    #(23.0);
    rst_smp_n = 1'b1;
    wait_ring(4);
    checking = 1'b1;
    unknown_check = 1'b1;

    if (errors == 0)
      case (test_name)
        "workload":   run_plain(1'b0, 0);
        "fast":       run_plain(1'b1, 0);
        "slow":       run_plain(1'b1, 0);
        "dropout":    run_plain(1'b0, 2);
        "gaps":       run_gaps();
        "stalls":     run_stalls();
        "ring":       run_ring();
        "reset_smp":  run_reset_smp();
        "reset_sys":  run_reset_sys();
        "reset_ring": run_reset_ring();
        default:      fail(G_SETUP, $sformatf("unknown test %s", test_name));
      endcase
    if (test_name == "workload")
      report_figure();
    finish_run();
  end

  task automatic finish_run();
    $display("stream: %0d words, %0d reads (%0d in full), %0d stored and %0d erased blocks, %0d errors",
             words_seen, reads, reads_done, blocks_stored, blocks_erased, group_errors[G_STREAM]);
    $display("servo: %0d values (%0d expected), %0d sync marks (%0d expected), %0d errors",
             servo_seen, servo_length, marks_seen, marks_expected, group_errors[G_SERVO]);
    $display("ring: %0d register checks, %0d bytes checked, %0d errors", ring_checks, ring_bytes_checked, group_errors[G_RING]);
    $display("reset: %0d clk_smp, %0d clk_sys, %0d clk_ring resets in the run, %0d errors",
             smp_resets, sys_resets, ring_resets, group_errors[G_RESET]);
    $display("unknown outputs: %0d errors; setup: %0d errors; figure: %0d errors",
             group_errors[G_UNKNOWN], group_errors[G_SETUP], group_errors[G_FIGURE]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // WATCHDOG
  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail(G_SETUP, $sformatf("watchdog: no verdict after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
