`timescale 1ns/1ps

// One reset alone in mid-traffic, with the other clocks running or one of them stopped.
module reset_bench;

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

  localparam logic [7:0] REG_RING_STATUS   = 8'h01;
  localparam logic [7:0] REG_SMP_CONTROL   = 8'h10;
  localparam logic [7:0] REG_LOOP_GAIN     = 8'h11;
  localparam logic [7:0] REG_ADAPT_STEP    = 8'h12;
  localparam logic [7:0] REG_PILOT_SHIFT   = 8'h13;
  localparam logic [7:0] REG_SYS_CONTROL   = 8'h20;
  localparam logic [7:0] REG_SMP_STATUS    = 8'h30;
  localparam logic [7:0] REG_OVERRUN_COUNT = 8'h32;
  localparam logic [7:0] REG_LOST_TRACKS   = 8'h33;
  localparam logic [7:0] REG_TRACKS_READ   = 8'h38;
  localparam logic [7:0] REG_SYS_STATUS    = 8'h39;
  localparam logic [7:0] REG_ERASED_SLOTS  = 8'h3A;

  localparam logic [7:0] SMP_CONTROL_RESET = 8'h03;
  localparam logic [7:0] LOOP_GAIN_RESET   = 8'hA6;
  localparam logic [7:0] ADAPT_STEP_RESET  = 8'h78;
  localparam logic [7:0] PILOT_SHIFT_RESET = 8'h05;
  localparam logic [7:0] SYS_CONTROL_RESET = 8'h01;

  localparam logic [7:0] SMP_IN_RESET = 8'h02;
  localparam logic [7:0] SMP_LATE     = 8'h04;
  localparam logic [7:0] SYS_IN_RESET = 8'h10;
  localparam logic [7:0] SYS_LATE     = 8'h20;

  // Written before each reset into the registers that it clears. They are one step from the reset
  // values, so the channel keeps its lock for the few microseconds that they are in use.
  localparam logic [7:0] SMP_CONTROL_SET = 8'h01;
  localparam logic [7:0] LOOP_GAIN_SET   = 8'hA7;
  localparam logic [7:0] ADAPT_STEP_SET  = 8'h79;
  localparam logic [7:0] PILOT_SHIFT_SET = 8'h04;
  localparam logic [7:0] SYS_CONTROL_SET = 8'h00;

  // Written in the first ring cycle after a domain's ring network releases (PILOT_SHIFT for clk_smp,
  // SYS_CONTROL for clk_sys), and into a stopped domain before a ring reset
  localparam logic [7:0] PILOT_SHIFT_RELEASE = 8'h06;
  localparam logic [7:0] LOOP_GAIN_IN_FLIGHT = 8'hA8;

  // RESETS AND STOPS
  localparam realtime RESET_WIDTH = 600.0;  // ns, three times the minimum pulse
  localparam realtime STOP_AFTER  = 400.0;  // ns from the reset's last access to the restart
  localparam int      FINISH_LIMIT = 64;    // clk_sys cycles from sb_ready's return to the cut block's sb_last

  // The smp reset reaches the reader through the two-flop hand_ready synchronizer, so once clk_sys
  // runs with sb_ready high up to three words of the cut block leave with their data.
  localparam int SYNC_WORDS = 3;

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
  logic        sb_ready = 1'b0;
  logic [15:0] servo_track_error;
  logic        servo_error_valid;
  logic        servo_sync_mark;
  logic [7:0]  ring_in_data = 8'd0;
  logic        ring_in_frame = 1'b0;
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
    .ring_in_data      (ring_in_data),
    .ring_in_frame     (ring_in_frame),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  // RECEIVER CHECKER
  bit checker_armed = 1'b0;

  bind gansu_rdc rdc_receiver_checker u_receiver_checker (.armed(reset_bench.checker_armed));

  // RUN SETTINGS
  // A run is named by its reset and the clock it stops, if any: smp, smp_stop_sys, smp_stop_ring, sys,
  // sys_stop_smp, sys_stop_ring, ring, ring_stop_smp, ring_stop_sys.
  localparam int SMP  = 0;
  localparam int SYS  = 1;
  localparam int RING = 2;
  localparam int NONE = -1;

  string run_name = "smp";
  string case_name = "gaps";
  string case_dir = "build/gansu_rdc_eco3/source/tests/cases";
  real   smp_period = 11.947;
  real   sys_period = 18.518;
  real   ring_period = 50.0;
  real   adc_delay = 5.4;
  real   ready_delay = 4.0;
  real   ring_delay = 10.0;
  int    reset_domain = NONE;
  int    stopped_domain = NONE;
  bit    checking = 1'b0;

  function automatic int domain_of(input string name);
    case (name)
      "smp":   return SMP;
      "sys":   return SYS;
      "ring":  return RING;
      default: return NONE;
    endcase
  endfunction

  function automatic string domain_name(input int domain);
    case (domain)
      SMP:     return "clk_smp";
      SYS:     return "clk_sys";
      RING:    return "clk_ring";
      default: return "none";
    endcase
  endfunction

  task automatic decode_run();
    int split;
    split = -1;
    for (int i = 0; i + 6 <= run_name.len(); i++)
      if (run_name.substr(i, i + 5) == "_stop_")
        split = i;
    if (split < 0) begin
      reset_domain = domain_of(run_name);
    end else begin
      reset_domain   = domain_of(run_name.substr(0, split - 1));
      stopped_domain = domain_of(run_name.substr(split + 6, run_name.len() - 1));
      if (stopped_domain == NONE || stopped_domain == reset_domain)
        reset_domain = NONE;
    end
  endtask

  // VERDICTS
  int failures = 0;

  task automatic check(input bit passed, input string name, input string detail);
    $display("%s %s %s: %s", passed ? "PASS" : "FAIL", run_name, name, detail);
    if (!passed)
      failures++;
  endtask

  // Problems seen while the run goes on are counted by kind and reported at the end.
  int stream_errors = 0;
  int port_errors = 0;
  int finish_errors = 0;
  int handoff_errors = 0;
  int ring_errors = 0;
  int gate_errors = 0;

  task automatic note(inout int counter, input string kind, input string what);
    counter++;
    if (counter <= PRINT_LIMIT)
      $display("%s %s at %0.1f ns: %s", kind, run_name, $realtime, what);
  endtask

  // CLOCKS
  // A stopped clock rests low from the falling edge after the stop is asked for, and its next rising
  // edge comes half a period after it is let go.
  bit smp_stopped = 1'b0;
  bit sys_stopped = 1'b0;
  bit ring_stopped = 1'b0;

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
    forever begin
      #(ring_period / 2.0) clk_ring = 1'b1;
      #(ring_period / 2.0) clk_ring = 1'b0;
      wait (!ring_stopped);
    end
  end

  int smp_cycle = 0;
  int sys_cycle = 0;
  int ring_cycle = 0;

  always @(posedge clk_smp) smp_cycle++;
  always @(posedge clk_sys) sys_cycle++;
  always @(posedge clk_ring) ring_cycle++;

  realtime stop_time = -1.0;
  realtime restart_time = -1.0;
  int      stopped_edges = 0;
  int      edges_at_stop = 0;

  function automatic int cycles_of(input int domain);
    case (domain)
      SMP:     return smp_cycle;
      SYS:     return sys_cycle;
      default: return ring_cycle;
    endcase
  endfunction

  task automatic stop_clock(input int domain);
    case (domain)
      SMP: begin
        smp_stopped = 1'b1;
        @(negedge clk_smp);
      end
      SYS: begin
        sys_stopped = 1'b1;
        @(negedge clk_sys);
      end
      default: begin
        ring_stopped = 1'b1;
        @(negedge clk_ring);
      end
    endcase
    stop_time     = $realtime;
    edges_at_stop = cycles_of(domain);
    $display("stop %s: %s stopped at %0.1f ns", run_name, domain_name(domain), stop_time);
  endtask

  task automatic start_clock(input int domain);
    stopped_edges = cycles_of(domain) - edges_at_stop;
    case (domain)
      SMP:     smp_stopped = 1'b0;
      SYS:     sys_stopped = 1'b0;
      default: ring_stopped = 1'b0;
    endcase
    restart_time = $realtime;
    $display("stop %s: %s restarted at %0.1f ns, %0.1f ns stopped", run_name, domain_name(domain), restart_time,
             restart_time - stop_time);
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
    if (adc_cycles < 1 || adc_cycles >= ADC_DEPTH || stream_length < 1 || stream_length >= STREAM_DEPTH
        || stream_length % TRACK_WORDS != 0) begin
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

    stream_file[stream_length - 1] = 48'hF000_0000_0000;
    stream_file[stream_length] = 48'hF000_0000_0000;
    $readmemh({stem, ".stream.hex"}, stream_file);
    if (stream_file[stream_length - 1][47:44] != 4'h0 || stream_file[stream_length][47:44] == 4'h0) begin
      check(1'b0, "case", $sformatf("%s.stream.hex does not hold %0d words", stem, stream_length));
      return;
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
    if (windows < 4 || windows != stream_length / TRACK_WORDS) begin
      check(1'b0, "case", $sformatf("%s: %0d read windows and %0d tracks, the bench needs four or more", stem,
                                    windows, stream_length / TRACK_WORDS));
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
  // Runs of 1 to 24 cycles high or low, drawn from a fixed xorshift seed. A hold takes the first
  // stored word of read hold_read, slot hold_slot or later, that is offered from word 5 of its block
  // on, and keeps it at the port.
  bit          ready_hold = 1'b0;
  bit          hold_armed = 1'b0;
  int          hold_read = 0;
  int          hold_slot = 0;
  int          ready_low_percent = 0;
  int          ready_run = 0;
  bit          ready_state = 1'b1;
  int unsigned random_state = 32'h2545_F491;
  logic [7:0]  held_id = 8'd0;
  logic [31:0] held_data = 32'd0;
  int          held_word = -1;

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
      if (hold_armed && tracks_started == hold_read && sb_valid === 1'b1 && sb_erasure === 1'b0
          && int'(sb_id) >= hold_slot
          && word_index >= 5 && word_index < WORDS - 1) begin
        hold_armed = 1'b0;
        ready_hold = 1'b1;
        held_id    = sb_id;
        held_data  = sb_data;
        held_word  = word_index;
      end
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

  // RING DRIVER
  bit         ring_busy = 1'b0;
  logic [7:0] read_value = 8'd0;
  int         reads_returned = 0;

  localparam int PIN_NONE = 0;
  localparam int PIN_FALL = 1;
  localparam int PIN_RISE = 2;

  realtime pin_fall_time = -1.0;
  realtime pin_rise_time = -1.0;

  // The pin of the run's reset moves between clock edges, as an asynchronous reset would.
  task automatic move_pin(input int action);
    logic level;
    if (action == PIN_NONE)
      return;
    level = action == PIN_RISE;
    case (reset_domain)
      SMP:     rst_smp_n = level;
      SYS:     rst_sys_n = level;
      default: rst_ring_n = level;
    endcase
    if (action == PIN_FALL) begin
      pin_fall_time = $realtime;
      $display("reset %s: %s falls at %0.1f ns, ADC sample %0d, port at slot %0d word %0d, reader position %0d",
               run_name, pin_name(), $realtime, adc_index, block_slot, word_index, dut.u_buffer_read.position);
    end else begin
      pin_rise_time = $realtime;
      $display("reset %s: %s rises at %0.1f ns, %0.1f ns low", run_name, pin_name(), $realtime,
               pin_rise_time - pin_fall_time);
    end
  endtask

  function automatic string pin_name();
    case (reset_domain)
      SMP:     return "rst_smp_n";
      SYS:     return "rst_sys_n";
      default: return "rst_ring_n";
    endcase
  endfunction

  // A byte goes out 10 ns after a rising edge and is taken at the next one. The pin action, if any,
  // comes 3.3 ns after the edge.
  task automatic ring_byte_pin(input logic frame, input logic [7:0] data, input int action);
    @(posedge clk_ring);
    #(3.3);
    move_pin(action);
    #(ring_delay - 3.3);
    ring_in_frame = frame;
    ring_in_data  = data;
  endtask

  task automatic ring_byte(input logic frame, input logic [7:0] data);
    ring_byte_pin(frame, data, PIN_NONE);
  endtask

  task automatic ring_lock();
    wait (!ring_busy);
    ring_busy = 1'b1;
  endtask

  task automatic ring_unlock();
    ring_busy = 1'b0;
  endtask

  task automatic ring_idle(input int count);
    repeat (count) ring_byte(1'b0, 8'd0);
  endtask

  task automatic ring_write_locked(input logic [7:0] address, input logic [7:0] data);
    ring_byte(1'b1, {CMD_WRITE, NODE});
    ring_byte(1'b1, address);
    ring_byte(1'b1, data);
    ring_byte(1'b0, 8'd0);
  endtask

  task automatic ring_read_locked(input logic [7:0] address, output logic [7:0] value);
    int count;
    count = reads_returned;
    ring_byte(1'b1, {CMD_READ, NODE});
    ring_byte(1'b1, address);
    ring_byte(1'b1, 8'hEE);
    ring_byte(1'b0, 8'd0);
    repeat (3) @(posedge clk_ring);
    value = (reads_returned > count) ? read_value : 8'hXX;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    ring_lock();
    ring_write_locked(address, data);
    ring_unlock();
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] value);
    ring_lock();
    ring_read_locked(address, value);
    ring_unlock();
  endtask

  int ring_checks = 0;

  task automatic ring_expect(input logic [7:0] address, input logic [7:0] value, input string what);
    logic [7:0] got;
    ring_read(address, got);
    ring_checks++;
    if (got !== value)
      note(ring_errors, "RING", $sformatf("%s: register 0x%02h reads %02h, expected %02h", what, address, got, value));
  endtask

  // Read data: byte 2 of a read frame addressed to this node.
  int         out_position = -1;
  logic [7:0] out_header = 8'd0;

  always @(negedge clk_ring) begin
    if (ring_out_frame === 1'b1) begin
      out_position++;
      if (out_position == 0)
        out_header = ring_out_data;
      if (out_position == 2 && out_header == {CMD_READ, NODE}) begin
        read_value = ring_out_data;
        reads_returned++;
      end
    end else begin
      out_position = -1;
    end
  end

  // Status reads in the background, spaced at random.
  bit background_on = 1'b0;
  int background_reads = 0;

  initial begin
    forever begin
      logic [7:0] value;
      wait (background_on);
      repeat (10 + int'(next_random() % 30)) @(posedge clk_ring);
      if (background_on && !ring_busy) begin
        case (next_random() % 4)
          0:       ring_read(REG_TRACKS_READ, value);
          1:       ring_read(REG_SMP_STATUS, value);
          2:       ring_read(REG_LOOP_GAIN, value);
          default: ring_read(REG_SYS_STATUS, value);
        endcase
        background_reads++;
      end
    end
  end

  // STREAM MONITOR
  // A word leaves at the rising edge after a falling edge that sees sb_valid and sb_ready high. Each
  // track must start at slot 0 word 0 and run in slot order with sb_last on word 21, an erased word
  // carries zero data, and a stored word must equal the case's word of the track that was handed over.
  int words_taken = 0;
  int word_index = 0;
  int block_slot = -1;
  int track_words = 0;
  int track_tape = -1;
  bit track_cut = 1'b0;
  bit expect_track_start = 1'b0;
  int tracks_started = 0;
  int whole_tracks = 0;                   // streamed in full since the last sys reset
  int whole_after_reset = 0;
  int data_words = 0;
  int erased_words = 0;
  bit reset_done = 1'b0;

  // cut block of a smp reset
  bit      cut_active = 1'b0;
  bit      cut_block = 1'b0;
  bit      cut_erased = 1'b0;
  int      cut_words = 0;
  int      cut_data_words = 0;
  int      cut_slot = -1;
  int      cut_first_word = -1;
  int      cut_finish_cycle = -1;
  int      ready_return_cycle = -1;

  task automatic take_word();
    words_taken++;

    if (word_index == 0 && sb_id === 8'd0) begin
      if (track_words > 0 && track_words < TRACK_WORDS && !track_cut)
        note(stream_errors, "STREAM", $sformatf("a new track began after %0d words of the last", track_words));
      if (cut_active && cut_block)
        note(finish_errors, "FINISH", "a new track began before the cut block had finished");
      cut_active = 1'b0;
      expect_track_start = 1'b0;
      tracks_started++;
      track_words = 0;
      track_cut   = 1'b0;
      track_tape  = handoff_tape;
      block_slot  = 0;
    end else if (expect_track_start) begin
      note(stream_errors, "STREAM", $sformatf("slot %0d word %0d where only the start of a new track may come",
                                              sb_id, word_index));
    end else if (word_index == 0) begin
      if (sb_id !== 8'(block_slot + 1))
        note(stream_errors, "STREAM", $sformatf("block of slot %0d after slot %0d", sb_id, block_slot));
      block_slot = sb_id;
    end else if (sb_id !== 8'(block_slot)) begin
      note(stream_errors, "STREAM", $sformatf("slot %0d in the block of slot %0d at word %0d", sb_id, block_slot,
                                              word_index));
    end
    if (sb_last !== (word_index == WORDS - 1))
      note(stream_errors, "STREAM", $sformatf("slot %0d word %0d: sb_last %b", sb_id, word_index, sb_last));
    if (sb_erasure === 1'b1) begin
      erased_words++;
      if (sb_data !== 32'd0)
        note(stream_errors, "STREAM", $sformatf("slot %0d word %0d: erased word with data %08h", sb_id, word_index,
                                                sb_data));
    end else begin
      data_words++;
      compare_word();
    end

    if (cut_active) begin
      cut_words++;
      if (!cut_block) begin
        note(finish_errors, "FINISH", $sformatf("slot %0d word %0d streamed after the cut track had ended",
                                                sb_id, word_index));
      end else begin
        if (cut_first_word < 0)
          cut_first_word = word_index;
        if (sb_erasure === 1'b1)
          cut_erased = 1'b1;
        else
          cut_data_words++;
        if ((cut_erased || cut_words > SYNC_WORDS) && (sb_erasure !== 1'b1 || sb_data !== 32'd0))
          note(finish_errors, "FINISH", $sformatf("slot %0d word %0d: erasure %b, data %08h, expected an erased word",
                                                  sb_id, word_index, sb_erasure, sb_data));
        if (sb_last === 1'b1) begin
          cut_block = 1'b0;
          cut_finish_cycle = sys_cycle;
        end
      end
    end

    track_words++;
    if (sb_last === 1'b1 && sb_id === 8'(SLOTS - 1) && track_words == TRACK_WORDS && !track_cut) begin
      whole_tracks++;
      if (reset_done)
        whole_after_reset++;
    end

    if (sb_last === 1'b1 || word_index == WORDS - 1)
      word_index = 0;
    else
      word_index++;
  endtask

  // The case holds every track as the model reads it without resets. A block that this run stored
  // must carry the case's words, unless the case lost that block.
  int compared_words = 0;

  task automatic compare_word();
    logic [47:0] expected;
    int          index;
    if (track_tape < 0 || track_tape >= windows) begin
      note(stream_errors, "STREAM", $sformatf("slot %0d word %0d of a track with no tape track", sb_id, word_index));
      return;
    end
    index    = track_tape * TRACK_WORDS + int'(sb_id) * WORDS + word_index;
    expected = stream_file[index];
    compared_words++;
    if (expected[33] !== 1'b0 || sb_data !== expected[31:0])
      note(stream_errors, "STREAM", $sformatf("track %0d slot %0d word %0d: %08h, case %012h", track_tape, sb_id,
                                              word_index, sb_data, expected));
  endtask

  // PORT PROTOCOL
  // An offered word that was not taken must be offered again unchanged, unless rst_sys_n has come
  // between. While sys_rst_n is low every stream output must be 0.
  bit          offer_left = 1'b0;
  logic [41:0] offer_word = '0;
  int          offers_held = 0;
  int          zero_checks = 0;

  always @(negedge clk_sys) begin
    if (checking) begin
      if (dut.sys_rst_n !== 1'b1) begin
        zero_checks++;
        if ({sb_valid, sb_id, sb_erasure, sb_last, sb_data} !== 42'd0)
          note(port_errors, "PORT", $sformatf("stream outputs %b %02h %b %b %08h with sys_rst_n low", sb_valid,
                                              sb_id, sb_erasure, sb_last, sb_data));
        offer_left = 1'b0;
      end else begin
        if (offer_left) begin
          offers_held++;
          if (sb_valid !== 1'b1 || {sb_id, sb_erasure, sb_last, sb_data} !== offer_word)
            note(port_errors, "PORT", $sformatf("offered word %h withdrawn or changed to %b %h before it was taken",
                                                offer_word, sb_valid, {sb_id, sb_erasure, sb_last, sb_data}));
        end
        if (sb_valid !== 1'b0 && sb_valid !== 1'b1)
          note(port_errors, "PORT", "sb_valid unknown out of reset");
        if (sb_valid === 1'b1 && sb_ready === 1'b1)
          take_word();
        offer_left = sb_valid === 1'b1 && sb_ready !== 1'b1;
        offer_word = {sb_id, sb_erasure, sb_last, sb_data};
      end
    end
  end

  always @(negedge rst_sys_n) begin
    offer_left = 1'b0;
    if (checking) begin
      #0.1;
      zero_checks++;
      if ({sb_valid, sb_id, sb_erasure, sb_last, sb_data} !== 42'd0)
        note(port_errors, "PORT", "the stream outputs did not drop to 0 as rst_sys_n fell");
    end
  end

  // Servo outputs are 0 through a smp reset, and the ring outputs through a ring reset.
  always @(negedge clk_smp)
    if (checking && dut.smp_rst_n === 1'b0 && {servo_track_error, servo_error_valid, servo_sync_mark} !== 18'd0)
      note(port_errors, "PORT", "servo outputs not 0 with smp_rst_n low");

  always @(negedge clk_ring)
    if (checking && dut.ring_rst_n === 1'b0 && {ring_out_frame, ring_out_data} !== 9'd0)
      note(port_errors, "PORT", "ring outputs not 0 with ring_rst_n low");

  // GATED CLOCKS
  // Every edge that a gate passes must follow a cycle with its enable high.
  int gated_edges = 0;

  task automatic gate_edge(input logic enable, input string name);
    gated_edges++;
    if (enable === 1'b0)
      note(gate_errors, "GATE", $sformatf("%s passed an edge after a cycle with its enable low", name));
  endtask

  always @(posedge dut.u_gate_front.gated_clk) if (checking) gate_edge(dut.u_gate_front.enable, "u_gate_front");
  always @(posedge dut.u_gate_bit.gated_clk)   if (checking) gate_edge(dut.u_gate_bit.enable, "u_gate_bit");
  always @(posedge dut.u_gate_write.gated_clk) if (checking) gate_edge(dut.u_gate_write.enable, "u_gate_write");
  always @(posedge dut.u_gate_read.gated_clk)  if (checking) gate_edge(dut.u_gate_read.enable, "u_gate_read");

  for (genvar bank = 0; bank < 8; bank++) begin : g_clk1
    always @(posedge dut.g_bank[bank].u_sram.u_clk1_gate.gated_clk)
      if (checking)
        gate_edge(dut.g_bank[bank].u_sram.u_clk1_gate.enable, $sformatf("g_bank[%0d] clk1 gate", bank));
  end

  // HAND-OFF MONITOR
  // Each track that the reader starts must have been handed over since its last start, and a track
  // whose hand-off was cleared at either end while the reader had it must never complete or count.
  int  handoffs = 0;
  int  handoff_tape = -1;
  bit  handoff_unread = 1'b0;
  int  reader_starts = 0;
  int  starts_after_reset = 0;
  int  handoffs_after_reset = 0;
  bit  reader_track_cleared = 1'b0;
  int  cleared_tracks = 0;
  int  counts_seen = 0;
  logic [7:0] last_tracks_read = 8'd0;

  always @(dut.track_toggle) begin
    if (checking && dut.smp_hand_rst_n === 1'b1) begin
      handoffs++;
      handoff_unread = 1'b1;
      if (reset_done)
        handoffs_after_reset++;
      handoff_tape = -1;
      for (int track = 0; track < windows; track++)
        if (close_index[track] <= adc_index)
          handoff_tape = track;
    end
  end

  always @(negedge dut.sys_hand_rst_n or negedge dut.smp_hand_rst_n) begin
    if (checking) begin
      handoff_unread = 1'b0;
      if (dut.u_buffer_read.state !== 2'd0 && !reader_track_cleared) begin
        reader_track_cleared = 1'b1;
        cleared_tracks++;
      end
    end
  end

  always @(dut.u_buffer_read.state) begin
    if (checking && dut.sys_rst_n === 1'b1 && dut.u_buffer_read.state === 2'd1) begin
      reader_starts++;
      if (reset_done)
        starts_after_reset++;
      if (!handoff_unread)
        note(handoff_errors, "HANDOFF", "the reader started a track that was not handed over since its last start");
      handoff_unread       = 1'b0;
      reader_track_cleared = 1'b0;
    end
  end

  always @(dut.u_buffer_read.tracks_read) begin
    if (checking && dut.sys_rst_n === 1'b1 && dut.u_buffer_read.tracks_read === last_tracks_read + 8'd1) begin
      counts_seen++;
      if (reader_track_cleared)
        note(handoff_errors, "HANDOFF", "the reader completed and counted a track whose hand-off was cleared");
    end
    last_tracks_read = dut.u_buffer_read.tracks_read;
  end

  // A sys reset ends the block in progress without sb_last and clears TRACKS_READ.
  always @(negedge rst_sys_n) begin
    if (checking) begin
      if (track_words > 0)
        track_cut = 1'b1;
      word_index         = 0;
      block_slot         = -1;
      whole_tracks       = 0;
      expect_track_start = 1'b1;
    end
  end

  // A smp reset cuts the track being read. A word at the port, or a block part sent, leaves a block
  // for the reader to finish with erased words. A track whose last word has left while the reader
  // steps its position back is not counted either.
  bit cut_after_last_word = 1'b0;

  always @(negedge rst_smp_n) begin
    if (checking) begin
      if (dut.u_buffer_read.state !== 2'd0 && track_words == TRACK_WORDS && !track_cut) begin
        whole_tracks--;
        cut_after_last_word = 1'b1;
      end
      if (dut.u_buffer_read.state !== 2'd0 || track_words > 0)
        track_cut = 1'b1;
      cut_active     = 1'b1;
      cut_block      = word_index != 0 || sb_valid === 1'b1;
      cut_slot       = (word_index != 0) ? block_slot : block_slot + 1;
      cut_erased     = 1'b0;
      cut_words      = 0;
      cut_data_words = 0;
      cut_first_word = -1;
    end
  end

  // RING ACCESS AT RELEASE
  // Ring cycles since the joined ring network of the reset's domain released, counted at falling
  // edges; the cycle in which the first write after it was accepted.
  int ring_release_cycles = 0;
  int release_accept_cycle = -1;

  function automatic logic release_network();
    case (reset_domain)
      SMP:     return dut.ring_smp_rst_n;
      SYS:     return dut.ring_sys_rst_n;
      default: return dut.ring_rst_n;
    endcase
  endfunction

  function automatic logic release_accept();
    case (reset_domain)
      SMP:     return dut.u_registers.smp_accept;
      SYS:     return dut.u_registers.sys_accept;
      default: return 1'b0;
    endcase
  endfunction

  always @(negedge clk_ring) begin
    if (checking && pin_fall_time >= 0.0 && release_accept_cycle < 0) begin
      if (release_network() === 1'b1) begin
        ring_release_cycles++;
        if (pin_rise_time >= 0.0 && release_accept() === 1'b1)
          release_accept_cycle = ring_release_cycles;
      end else begin
        ring_release_cycles = 0;
      end
    end
  end

  // Writes seen by the ring side while the domain's ring network is low: dropped, as they must be.
  int dropped_writes = 0;

  always @(negedge clk_ring)
    if (checking && pin_fall_time >= 0.0 && release_network() === 1'b0
        && (reset_domain == SMP ? dut.u_registers.smp_write : dut.u_registers.sys_write) === 1'b1)
      dropped_writes++;

  // DOMAIN RELEASE
  // The own network of the reset's domain releases at its second rising edge after the pin. The
  // actions of the first cycle after that are made here.
  realtime release_time = -1.0;
  bit      first_cycle_done = 1'b0;
  bit      window_at_release = 1'b0;

  task automatic domain_release();
    case (reset_domain)
      SMP: begin
        @(posedge dut.smp_rst_n);
        release_time = $realtime;
        ready_low_percent = 0;
        ready_hold = 1'b0;
        @(posedge clk_smp);
        #0.1;
        window_at_release = dut.window_open === 1'b1;
      end
      SYS: begin
        @(posedge dut.sys_rst_n);
        release_time = $realtime;
        ready_low_percent = 0;
        ready_hold = 1'b0;
        @(posedge clk_sys);
      end
      default: begin
        @(posedge dut.ring_rst_n);
        release_time = $realtime;
        ready_hold = 1'b0;
        @(posedge clk_ring);
      end
    endcase
    first_cycle_done = 1'b1;
    $display("reset %s: %s released at %0.1f ns", run_name,
             (reset_domain == SMP) ? "smp_rst_n" : (reset_domain == SYS) ? "sys_rst_n" : "ring_rst_n", release_time);
  endtask

  always @(posedge sb_ready)
    if (checking && cut_active && ready_return_cycle < 0 && first_cycle_done)
      ready_return_cycle = sys_cycle;

  // RUN STEPS
  task automatic start_tape();
    adc_start = 1'b1;
    wait (adc_index >= 0);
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

  // Non-reset values into every register that the run's reset clears, each checked in its shadow, in
  // its register and in use.
  task automatic write_set_values();
    if (reset_domain != SYS) begin
      ring_write(REG_SMP_CONTROL, SMP_CONTROL_SET);
      ring_write(REG_LOOP_GAIN, LOOP_GAIN_SET);
      ring_write(REG_ADAPT_STEP, ADAPT_STEP_SET);
      ring_write(REG_PILOT_SHIFT, PILOT_SHIFT_SET);
    end
    if (reset_domain != SMP)
      ring_write(REG_SYS_CONTROL, SYS_CONTROL_SET);
    wait_ring(10);
    if (reset_domain != SYS) begin
      ring_expect(REG_SMP_CONTROL, SMP_CONTROL_SET, "before the reset");
      ring_expect(REG_LOOP_GAIN, LOOP_GAIN_SET, "before the reset");
      ring_expect(REG_ADAPT_STEP, ADAPT_STEP_SET, "before the reset");
      ring_expect(REG_PILOT_SHIFT, PILOT_SHIFT_SET, "before the reset");
      check(dut.smp_control === SMP_CONTROL_SET && dut.loop_gain === LOOP_GAIN_SET && dut.adapt_step === ADAPT_STEP_SET
            && dut.pilot_shift === PILOT_SHIFT_SET, "smp values set",
            $sformatf("in use before the reset: SMP_CONTROL %02h, LOOP_GAIN %02h, ADAPT_STEP %02h, PILOT_SHIFT %02h",
                      dut.smp_control, dut.loop_gain, dut.adapt_step, dut.pilot_shift));
    end
    if (reset_domain != SMP) begin
      ring_expect(REG_SYS_CONTROL, SYS_CONTROL_SET, "before the reset");
      check(dut.sys_control === SYS_CONTROL_SET && dut.u_buffer_read.read_enable === 1'b0, "sys value set",
            $sformatf("SYS_CONTROL %02h before the reset", dut.sys_control));
    end
  endtask

  // The case stores the first few slots of each track, so the second read is held at a stored word
  // of slot 2 or later before the third track's window opens.
  task automatic hold_mid_block();
    hold_read  = 2;
    hold_slot  = 2;
    hold_armed = 1'b1;
    wait (ready_hold);
    wait_sys(3);
    check(sb_valid === 1'b1 && sb_id === held_id && tracks_started == 2, "hold",
          $sformatf("slot %0d word %0d (%08h) of read %0d held at the port from ADC sample %0d", held_id, held_word,
                    held_data, tracks_started, adc_index));
  endtask

  // The reader has taken the second track's last word and steps its position back to 0.
  task automatic wait_finish_stepping();
    wait (tracks_started == 2 && block_slot >= SLOTS - 6);
    ready_low_percent = 0;
    forever begin
      @(negedge clk_sys);
      if (dut.u_buffer_read.state === 2'd2 && dut.u_buffer_read.last_accepted === 1'b1
          && dut.u_buffer_read.position >= 8'd196 && dut.u_buffer_read.position < 8'd224)
        break;
    end
    $display("finish %s: the reader finishes read %0d with position %0d at ADC sample %0d", run_name,
             tracks_started, dut.u_buffer_read.position, adc_index);
  endtask

  // Hold until a block of the third track has started to be stored.
  task automatic wait_block_written();
    forever begin
      @(negedge clk_smp);
      if (dut.in_block === 1'b1 && dut.u_buffer_write.block_enable === 1'b1
          && dut.u_buffer_write.words_stored >= 5'd2)
        break;
    end
    $display("write %s: slot %0d of tape track %0d being stored at ADC sample %0d", run_name,
             dut.u_buffer_write.block_slot, tape_track_at(adc_index), adc_index);
  endtask

  function automatic int tape_track_at(input int index);
    for (int track = 0; track < windows; track++)
      if (index >= open_index[track] && index < close_index[track] + DRAIN)
        return track;
    return -1;
  endfunction

  // SMP AND SYS RESETS
  // With clk_ring running, a write to the domain goes in the ring cycle in which the pin falls, and a
  // second write is accepted in the first ring cycle after the joined ring network releases: its
  // header is taken at the edge before the pin rises, so its data byte is taken at the release edge.
  // With clk_ring stopped, the second write's header goes in before the stop and the rest after the
  // restart, so the release edge is the second one after it.
  logic [7:0] status_in_reset = 8'hXX;
  logic [7:0] shadow_in_reset = 8'hXX;

  task automatic reset_smp_sys();
    logic [7:0] drop_address;
    logic [7:0] drop_value;
    logic [7:0] release_address;
    logic [7:0] release_value;
    drop_address    = (reset_domain == SMP) ? REG_SMP_CONTROL : REG_SYS_CONTROL;
    drop_value      = 8'h00;
    release_address = (reset_domain == SMP) ? REG_PILOT_SHIFT : REG_SYS_CONTROL;
    release_value   = (reset_domain == SMP) ? PILOT_SHIFT_RELEASE : 8'h01;

    fork
      domain_release();
    join_none
    if (stopped_domain != NONE && stopped_domain != RING)
      stop_clock(stopped_domain);

    if (stopped_domain != RING) begin
      ring_byte(1'b1, {CMD_WRITE, NODE});
      ring_byte(1'b1, drop_address);
      ring_byte(1'b1, drop_value);
      ring_byte_pin(1'b0, 8'd0, PIN_FALL);
      ring_read_locked(REG_RING_STATUS, status_in_reset);
      ring_read_locked(drop_address, shadow_in_reset);
      while ($realtime - pin_fall_time < RESET_WIDTH - 2.0 * ring_period)
        ring_byte(1'b0, 8'd0);
      ring_byte(1'b1, {CMD_WRITE, NODE});
      ring_byte_pin(1'b1, release_address, PIN_RISE);
      ring_byte(1'b1, release_value);
      ring_byte(1'b0, 8'd0);
      wait (first_cycle_done);
    end else begin
      ring_byte(1'b1, {CMD_WRITE, NODE});
      ring_byte(1'b1, release_address);
      stop_clock(RING);
      #(30.0);
      move_pin(PIN_FALL);
      #(RESET_WIDTH);
      move_pin(PIN_RISE);
      wait (first_cycle_done);
      #(STOP_AFTER);
      start_clock(RING);
      ring_byte(1'b1, release_value);
      ring_byte(1'b0, 8'd0);
    end
    ring_idle(4);
    ring_unlock();

    if (stopped_domain != NONE && stopped_domain != RING) begin
      #(STOP_AFTER);
      start_clock(stopped_domain);
    end
  endtask

  // RING RESET
  // A write frame is cut by the reset after its address byte. The first byte that the node takes after
  // the release, one ring cycle after it, has the frame flag low, and a read's header follows at once.
  // With a domain stopped, a write to it is left queued and flagged late before the reset.
  logic [7:0] status_before_reset = 8'hXX;
  logic [7:0] control_first_frame = 8'hXX;

  task automatic reset_ring();
    fork
      domain_release();
    join_none
    if (stopped_domain != NONE) begin
      stop_clock(stopped_domain);
      if (stopped_domain == SMP)
        ring_write_locked(REG_LOOP_GAIN, LOOP_GAIN_IN_FLIGHT);
      else
        ring_write_locked(REG_SYS_CONTROL, SYS_CONTROL_SET);
      ring_idle(20);
    end
    ring_read_locked(REG_RING_STATUS, status_before_reset);

    ring_byte(1'b1, {CMD_WRITE, NODE});
    ring_byte(1'b1, REG_ADAPT_STEP);
    ring_byte_pin(1'b1, 8'h33, PIN_FALL);
    ring_byte(1'b0, 8'd0);
    while ($realtime - pin_fall_time < RESET_WIDTH)
      ring_byte(1'b0, 8'd0);
    ring_byte_pin(1'b0, 8'd0, PIN_RISE);
    ring_byte(1'b0, 8'd0);
    ring_byte(1'b0, 8'd0);
    ring_read_locked(REG_SYS_CONTROL, control_first_frame);
    ring_idle(4);
    ring_unlock();

    if (stopped_domain != NONE) begin
      #(STOP_AFTER);
      start_clock(stopped_domain);
    end
  endtask

  // CHECKS AFTER THE RESET
  // Every register that the reset clears reads its reset value, but PILOT_SHIFT after a smp reset,
  // which holds the write accepted at the release.
  task automatic expect_registers(input string what);
    if (reset_domain != SYS) begin
      ring_expect(REG_SMP_CONTROL, SMP_CONTROL_RESET, what);
      ring_expect(REG_LOOP_GAIN, LOOP_GAIN_RESET, what);
      ring_expect(REG_ADAPT_STEP, ADAPT_STEP_RESET, what);
      ring_expect(REG_PILOT_SHIFT, (reset_domain == SMP) ? PILOT_SHIFT_RELEASE : PILOT_SHIFT_RESET, what);
    end
    if (reset_domain != SMP)
      ring_expect(REG_SYS_CONTROL, SYS_CONTROL_RESET, what);
  endtask

  // Register, shadow and value in use agree for every control register.
  int agree_checks = 0;
  int agree_errors = 0;

  task automatic agree(input string what);
    bit ok;
    ok = {6'd0, dut.u_registers.smp_control_shadow} === dut.smp_control
      && {6'd0, dut.u_registers.smp_control_bits} === dut.smp_control
      && dut.u_registers.loop_gain_shadow === dut.loop_gain
      && dut.u_registers.loop_gain === dut.loop_gain
      && dut.u_registers.adapt_step_shadow === dut.adapt_step
      && dut.u_registers.adapt_step === dut.adapt_step
      && {3'd0, dut.u_registers.pilot_shift_shadow} === dut.pilot_shift
      && {3'd0, dut.u_registers.pilot_shift_bits} === dut.pilot_shift
      && dut.u_registers.sys_control_shadow === dut.u_registers.sys_control_bit
      && dut.u_buffer_read.read_enable === dut.u_registers.sys_control_bit;
`ifndef RDC_RELEASE14
    ok = ok && dut.u_buffer_read.read_enable_retimed === dut.u_registers.sys_control_bit;
`endif
    agree_checks++;
    if (!ok) begin
      agree_errors++;
      $display("AGREE %s %s: shadows %02h %02h %02h %02h %b, registers %02h %02h %02h %02h %b, in use %02h %02h %02h %02h %b",
               run_name, what, dut.u_registers.smp_control_shadow, dut.u_registers.loop_gain_shadow,
               dut.u_registers.adapt_step_shadow, dut.u_registers.pilot_shift_shadow, dut.u_registers.sys_control_shadow,
               dut.u_registers.smp_control_bits, dut.u_registers.loop_gain, dut.u_registers.adapt_step,
               dut.u_registers.pilot_shift_bits, dut.u_registers.sys_control_bit, dut.smp_control, dut.loop_gain,
               dut.adapt_step, dut.pilot_shift, dut.u_buffer_read.read_enable);
    end
  endtask

  logic [7:0] status_after_reset = 8'hXX;
  logic [7:0] control_after_restart = 8'hXX;
  logic       control_bit_after = 1'bx;
  logic       read_enable_after = 1'bx;
  logic       read_enable_retimed_after = 1'bx;
  logic [7:0] loop_gain_after = 8'hXX;

  task automatic after_reset_checks();
    logic [7:0] expected_status;
    wait_smp(20);
    wait_sys(20);
    wait_ring(20);
    control_bit_after = dut.u_registers.sys_control_bit;
    read_enable_after = dut.u_buffer_read.read_enable;
`ifdef RDC_RELEASE14
    read_enable_retimed_after = dut.u_buffer_read.read_enable;
`else
    read_enable_retimed_after = dut.u_buffer_read.read_enable_retimed;
`endif
    loop_gain_after = dut.loop_gain;
    ring_read(REG_SYS_CONTROL, control_after_restart);
    agree("after the reset");
    expect_registers("after the reset");
    expected_status = 8'h00;
    if (stopped_domain != RING && reset_domain == SMP)
      expected_status = SMP_IN_RESET;
    if (stopped_domain != RING && reset_domain == SYS)
      expected_status = SYS_IN_RESET;
    ring_read(REG_RING_STATUS, status_after_reset);
    ring_checks++;
    if (status_after_reset !== expected_status)
      note(ring_errors, "RING", $sformatf("RING_STATUS reads %02h after the reset, expected %02h", status_after_reset,
                                          expected_status));
    ring_write(REG_RING_STATUS, 8'hFF);
    ring_expect(REG_RING_STATUS, 8'h00, "after clearing");
  endtask

  // READOUT
  // The tape is over and the reader has been quiet for a while with nothing pending.
  int last_word_cycle = 0;

  always @(negedge clk_sys)
    if (sb_valid === 1'b1)
      last_word_cycle = sys_cycle;

  task automatic wait_readout(input int limit);
    int start;
    wait (adc_done);
    start = sys_cycle;
    while (sys_cycle - start < limit
           && !(dut.u_buffer_read.state === 2'd0 && dut.track_toggle === dut.ack_toggle
                && sys_cycle - last_word_cycle > 2000))
      @(posedge clk_sys);
    if (sys_cycle - start >= limit)
      check(1'b0, "readout", $sformatf("the reader was still busy %0d clk_sys cycles after the tape", limit));
    wait_sys(300);
    wait_ring(20);
  endtask

  // RUN
  logic [7:0] tracks_read_end = 8'hXX;
  logic [7:0] overruns_end = 8'hXX;
  logic [7:0] lost_end = 8'hXX;
  logic [7:0] erased_end = 8'hXX;

  task automatic run_reset();
    start_tape();
    background_on = 1'b1;
    ready_low_percent = 30;
    wait (whole_tracks >= 1);

    // The ring is taken before the trigger, so that no background read delays the reset.
    if (reset_domain == SMP && stopped_domain == RING) begin
      wait_adc(open_index[2] + 1000);
      write_set_values();
      background_on = 1'b0;
      ring_lock();
      wait_finish_stepping();
    end else begin
      hold_mid_block();
      wait_adc(open_index[2]);
      write_set_values();
      background_on = 1'b0;
      ring_lock();
      wait_block_written();
    end
    if (tracks_started != 2 || dut.u_buffer_read.state === 2'd0 || tape_track_at(adc_index) != 2)
      check(1'b0, "setup", "the reset does not meet the second read and the third track's recording");

    if (reset_domain == RING)
      reset_ring();
    else
      reset_smp_sys();
    wait (first_cycle_done);
    reset_done = 1'b1;

    after_reset_checks();
    background_on = 1'b1;
    wait_readout(readout_cycles * 4 + 8000);
    background_on = 1'b0;
    wait_ring(60);

    ring_read(REG_TRACKS_READ, tracks_read_end);
    ring_read(REG_OVERRUN_COUNT, overruns_end);
    ring_read(REG_LOST_TRACKS, lost_end);
    ring_read(REG_ERASED_SLOTS, erased_end);
    ring_expect(REG_RING_STATUS, 8'h00, "at the end");
    agree("at the end");
  endtask

  // MAIN
  initial begin
    real watchdog_ns;
    if ($value$plusargs("run=%s", run_name)) begin
    end
    if ($value$plusargs("cases=%s", case_dir)) begin
    end
    decode_run();
    $display("run %s on case %s: %s reset alone, %s stopped, clk_smp %0.3f ns, clk_sys %0.3f ns, clk_ring %0.3f ns",
             run_name, case_name, domain_name(reset_domain), domain_name(stopped_domain), smp_period, sys_period,
             ring_period);
    if (reset_domain == NONE) begin
      check(1'b0, "setup", $sformatf("unknown run %s", run_name));
      $display("FAIL run %s", run_name);
      $finish;
    end
    load_case();
    if (!case_loaded) begin
      $display("FAIL run %s", run_name);
      $finish;
    end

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
    checking = 1'b1;
    checker_armed = 1'b1;

    watchdog_ns = adc_cycles * smp_period + 4.0 * readout_cycles * sys_period + 2.0e6;
    fork
      run_reset();
      begin
        #(watchdog_ns);
        check(1'b0, "watchdog", $sformatf("the run did not end within %0.0f ns", watchdog_ns));
      end
    join_any
    disable fork;
    checking = 1'b0;
    checker_armed = 1'b0;
    #1.0;
    report();
    $finish;
  end

  // REPORT
  task automatic report();
    int misses;
    misses = dut.u_receiver_checker.receiver_misses();

    $display("FIGURE %s receivers %0d changes at %0d receivers, %0d off their clock edges; sources %0d changes off the edges",
             run_name, dut.u_receiver_checker.receiver_changes(), dut.u_receiver_checker.RECEIVERS, misses,
             dut.u_receiver_checker.source_misses());
    $display("FIGURE %s stream %0d words (%0d stored, %0d erased, %0d compared with the case), %0d reads started, %0d in full since the last sys reset, %0d after the reset",
             run_name, words_taken, data_words, erased_words, compared_words, tracks_started, whole_tracks,
             whole_after_reset);
    $display("FIGURE %s hand-off %0d hand-overs (%0d after the reset), %0d reader starts (%0d after the reset), %0d counts, %0d tracks cleared in reading",
             run_name, handoffs, handoffs_after_reset, reader_starts, starts_after_reset, counts_seen, cleared_tracks);
    $display("FIGURE %s ring TRACKS_READ %0d, OVERRUN_COUNT %0d, LOST_TRACKS %0d, ERASED_SLOTS %0d, %0d register checks, %0d background reads",
             run_name, tracks_read_end, overruns_end, lost_end, erased_end, ring_checks, background_reads);

    check(misses == 0, "receivers",
          $sformatf("%0d changes off their clock's rising edges with their own reset network high, in %0d changes at %0d receivers",
                    misses, dut.u_receiver_checker.receiver_changes(), dut.u_receiver_checker.RECEIVERS));
    check(stream_errors == 0 && words_taken > 0 && compared_words > 0, "stream",
          $sformatf("%0d framing or data errors in %0d words, %0d stored words equal to the case", stream_errors,
                    words_taken, compared_words));
    check(port_errors == 0 && (zero_checks > 0 || reset_domain != SYS), "port",
          $sformatf("%0d protocol errors, %0d offered words held, %0d cycles of zero outputs in sys reset", port_errors,
                    offers_held, zero_checks));
    check(handoff_errors == 0 && starts_after_reset > 0 && starts_after_reset <= handoffs_after_reset
          && whole_after_reset > 0, "hand-off",
          $sformatf("%0d errors, %0d reads started after the reset on %0d hand-overs, %0d tracks ended in full after it",
                    handoff_errors, starts_after_reset, handoffs_after_reset, whole_after_reset));
    check(tracks_read_end === 8'(whole_tracks) && dut.u_buffer_read.tracks_read === 8'(whole_tracks), "count",
          $sformatf("TRACKS_READ %0d on the ring and %0d in the reader, %0d tracks streamed in full since the last sys reset",
                    tracks_read_end, dut.u_buffer_read.tracks_read, whole_tracks));
    check(ring_errors == 0 && agree_errors == 0 && agree_checks == 2, "registers",
          $sformatf("%0d register reads unlike the expected, RING_STATUS %02h after the reset, %0d disagreements of shadow, register and value in use",
                    ring_errors, status_after_reset, agree_errors));
    check(gate_errors == 0 && gated_edges > 0, "gates",
          $sformatf("%0d of %0d edges of the twelve gated clocks after a cycle with the enable low", gate_errors,
                    gated_edges));
    check(restart_time >= 0.0 || stopped_domain == NONE, "restart",
          $sformatf("%s stopped for %0.1f ns with %0d edges", domain_name(stopped_domain),
                    (restart_time >= 0.0) ? restart_time - stop_time : 0.0, stopped_edges));
    if (stopped_domain != NONE)
      check(stopped_edges == 0, "stop", $sformatf("%0d edges of %s while stopped", stopped_edges,
                                                  domain_name(stopped_domain)));

    case (reset_domain)
      SMP: begin
        check(release_accept_cycle == 1, "ring at release",
              $sformatf("PILOT_SHIFT write accepted in ring cycle %0d after ring_smp_rst_n released", release_accept_cycle));
        check(window_at_release, "smp at release", "the window opened at the first clk_smp edge after smp_rst_n released");
        if (stopped_domain != RING)
          check(status_in_reset === SMP_IN_RESET && shadow_in_reset === SMP_CONTROL_RESET && dropped_writes == 1,
                "dropped write",
                $sformatf("SMP_CONTROL write of 00 in the first ring cycle of the reset: %0d dropped, RING_STATUS %02h and SMP_CONTROL %02h during the reset",
                          dropped_writes, status_in_reset, shadow_in_reset));
        if (stopped_domain == RING)
          check(!cut_block && cut_after_last_word && cleared_tracks == 1 && counts_seen == whole_tracks, "finish",
                $sformatf("the track cut in FINISH after its last word was neither completed nor counted: %0d counts for %0d other tracks in full",
                          counts_seen, whole_tracks));
        else
          check(finish_errors == 0 && !cut_block && cut_finish_cycle >= 0 && ready_return_cycle >= 0
                && cut_finish_cycle - ready_return_cycle <= FINISH_LIMIT, "smp reset finish",
                $sformatf("slot %0d finished from word %0d with %0d words (%0d with data) and sb_last %0d clk_sys cycles after sb_ready returned (limit %0d), %0d errors",
                          cut_slot, cut_first_word, cut_words, cut_data_words, cut_finish_cycle - ready_return_cycle,
                          FINISH_LIMIT, finish_errors));
      end
      SYS: begin
        check(release_accept_cycle == 1, "ring at release",
              $sformatf("SYS_CONTROL write accepted in ring cycle %0d after ring_sys_rst_n released", release_accept_cycle));
        if (stopped_domain != RING)
          check(status_in_reset === SYS_IN_RESET && shadow_in_reset === SYS_CONTROL_RESET && dropped_writes == 1,
                "dropped write",
                $sformatf("SYS_CONTROL write of 00 in the first ring cycle of the reset: %0d dropped, RING_STATUS %02h and SYS_CONTROL %02h during the reset",
                          dropped_writes, status_in_reset, shadow_in_reset));
        if (stopped_domain == SMP)
          check(handoff_errors == 0 && handoffs_after_reset > 0, "no second stream",
                $sformatf("the track handed over before the reset did not stream again, %0d hand-overs after it",
                          handoffs_after_reset));
      end
      default: begin
        check(control_first_frame === SYS_CONTROL_RESET, "ring at release",
              $sformatf("SYS_CONTROL reads %02h in the frame whose header is taken in the second cycle after the release",
                        control_first_frame));
        if (stopped_domain == SMP)
          check(status_before_reset === SMP_LATE && loop_gain_after === LOOP_GAIN_RESET, "queued write cleared",
                $sformatf("LOOP_GAIN write of %02h queued with clk_smp stopped (RING_STATUS %02h) is not applied after the restart, %02h in use",
                          LOOP_GAIN_IN_FLIGHT, status_before_reset, loop_gain_after));
        if (stopped_domain == SYS)
          check(status_before_reset === SYS_LATE && control_after_restart === SYS_CONTROL_RESET
                && control_bit_after === 1'b1 && read_enable_after === 1'b1 && read_enable_retimed_after === 1'b1,
                "sys control",
                $sformatf("after clk_sys restarts SYS_CONTROL reads %02h, the register is %b, the reader's read_enable %b and its retimed copy %b (RING_STATUS %02h before the reset)",
                          control_after_restart, control_bit_after, read_enable_after, read_enable_retimed_after,
                          status_before_reset));
      end
    endcase

    $display("%s run %s", (failures == 0) ? "PASS" : "FAIL", run_name);
  endtask

endmodule
