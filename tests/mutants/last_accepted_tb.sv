`timescale 1ns / 1ps

module last_accepted_tb;

  localparam int SLOTS        = 186;
  localparam int WORDS        = 22;
  localparam int TRACK_WORDS  = SLOTS * WORDS;
  localparam int TIMEOUT      = 40000;

  // CLOCKS AND RESETS
  logic clk_sys = 1'b0;
  logic rst_sys_n = 1'b1;
  logic rst_smp_n = 1'b1;
  logic test_mode = 1'b1;                // passes the first reset straight through
  logic sys_rst_n;
  logic sys_hand_rst_n;

  always #9.259 clk_sys = ~clk_sys;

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

  // WRITE SIDE OF THE HAND-OFF
  logic [185:0] held_map = '0;
  logic         track_toggle = 1'b0;

  // DESIGN
  logic [7:0]   sram_csb1;
  logic [8:0]   sram_addr1;
  logic [255:0] sram_dout1 = '0;
  logic         ack_toggle;
  logic [7:0]   slot_gray;
  logic [31:0]  sb_data;
  logic [7:0]   sb_id;
  logic         sb_erasure;
  logic         sb_last;
  logic         sb_valid;
  logic         sb_ready;
  logic [7:0]   tracks_read;
  logic [7:0]   erased_slots;
  logic         reading;

  rdc_buffer_read u_read (
    .clk          (clk_sys),
    .rst_n        (sys_rst_n),
    .hand_rst_n   (sys_hand_rst_n),
    .held_map     (held_map),
    .track_toggle (track_toggle),
    .ack_toggle   (ack_toggle),
    .slot_gray    (slot_gray),
    .read_enable  (1'b1),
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
`ifdef ERASED_SLOTS
    .erased_slots (erased_slots),
`endif
    .reading      (reading)
  );

`ifndef ERASED_SLOTS
  assign erased_slots = 8'd0;
`endif

  // ERROR COUNT
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $realtime, message);
    end
  endtask

  // MACRO READ PORT
  // Each word reads back as a pattern of its address. The output changes
  // after the falling edge, as the macro's does.
  function automatic logic [31:0] stored_word(input int address);
    return {8'hA5 ^ 8'(address), 4'h0, 12'(address), 8'(address * 37)};
  endfunction

  logic [11:0] read_address [8];
  logic [7:0]  read_select = '0;

  always @(posedge clk_sys) begin
    for (int bank = 0; bank < 8; bank++) begin
      read_select[bank] <= !sram_csb1[bank];
      if (!sram_csb1[bank]) begin
        read_address[bank] <= {3'(bank), sram_addr1};
      end
    end
  end

  always @(negedge clk_sys) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (read_select[bank]) begin
        sram_dout1[bank*32 +: 32] <= stored_word(read_address[bank]);
      end
    end
  end

  // SB_READY DRIVER
  // hold_final keeps sb_ready low while the last word of slot 185 is at the
  // port, and hold_all keeps it low for every word.
  logic [15:0] ready_lfsr = 16'hACE1;
  logic        ready_random = 1'b1;
  logic        hold_final = 1'b0;
  logic        hold_all = 1'b0;

  always @(posedge clk_sys) begin
    ready_lfsr   <= {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    ready_random <= ready_lfsr[2:0] != 3'd0;
  end

  assign sb_ready = ready_random && !hold_all
                 && !(hold_final && sb_valid && sb_last && sb_id == 8'(SLOTS - 1));

  // EXPECTED STREAM
  logic [41:0] expected [$];             // id, erasure, last, data
  int          taken = 0;                // words accepted since the reset
  int          track_words [$];          // word count at the end of each track handed over
  logic        track_abandoned [$];
  int          track_erased [$];
  int          tracks_due = 0;           // tracks sent in full up to their last word
  int          due_erased [$];
  int          counted = 0;

  task automatic hand_over(input logic [185:0] map);
    int erased;
    erased = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (!map[s]) begin
        erased++;
      end
      for (int w = 0; w < WORDS; w++) begin
        expected.push_back({8'(s), !map[s], w == WORDS - 1, map[s] ? stored_word(s * WORDS + w) : 32'd0});
      end
    end
    track_words.push_back(taken + expected.size());
    track_abandoned.push_back(1'b0);
    track_erased.push_back(erased);
    held_map     = map;
    track_toggle = ~track_toggle;
  endtask

  // STREAM MONITOR
  logic [41:0] received;
  logic [41:0] offered;
  logic        offered_valid = 1'b0;
  logic [7:0]  tracks_before;
  logic        ack_before;
  logic        ack_pending = 1'b0;

  always @(posedge clk_sys) begin
    received      = {sb_id, sb_erasure, sb_last, sb_data};
    tracks_before = tracks_read;
    ack_before    = ack_toggle;

    if (offered_valid && (!sb_valid || received !== offered)) begin
      fail($sformatf("offered word %h withdrawn or changed to %h", offered, received));
    end
    offered_valid = sb_valid && !sb_ready;
    offered       = received;

    if (sys_rst_n && sb_valid && sb_ready) begin
      if (expected.size() == 0) begin
        fail($sformatf("word %h accepted with none expected", received));
      end else begin
        if (received !== expected[0]) begin
          fail($sformatf("word %0d: got %h, expected %h", taken, received, expected[0]));
        end
        void'(expected.pop_front());
      end
      taken++;
      if (track_words.size() > 0 && taken == track_words[0]) begin
        if (!track_abandoned[0]) begin
          tracks_due++;
          due_erased.push_back(track_erased[0]);
        end
        void'(track_words.pop_front());
        void'(track_abandoned.pop_front());
        void'(track_erased.pop_front());
      end
    end

    // The reader toggles the acknowledgement at one edge and counts the track at the
    // next one.
    #1;
    if (sys_rst_n && sys_hand_rst_n && tracks_read != tracks_before) begin
      counted++;
      if (tracks_read !== 8'(counted)) begin
        fail($sformatf("TRACKS_READ stepped from %0d to %0d", tracks_before, tracks_read));
      end
      if (!ack_pending) begin
        fail("TRACKS_READ counted a track without an acknowledgement at the edge before");
      end
      if (counted > tracks_due) begin
        fail($sformatf("track %0d counted before its last word was accepted", counted));
      end
`ifdef ERASED_SLOTS
      else if (erased_slots !== 8'(due_erased[counted - 1])) begin
        fail($sformatf("ERASED_SLOTS %0d, expected %0d", erased_slots, due_erased[counted - 1]));
      end
`endif
    end else if (sys_rst_n && sys_hand_rst_n && ack_pending) begin
      fail("acknowledgement toggled without TRACKS_READ counting the track at the next edge");
    end
    ack_pending = sys_hand_rst_n && ack_toggle !== ack_before;
  end

  // STEPS
  task automatic sys_cycles(input int count);
    repeat (count) begin
      @(posedge clk_sys);
      #2;
    end
  endtask

  task automatic wait_until(input string what, input int condition_code, input int value = 0);
    int cycles;
    cycles = 0;
    forever begin
      if (condition_code == 0 && sb_valid && sb_last && sb_id == 8'(SLOTS - 1)) break;
      if (condition_code == 1 && reading) break;
      if (condition_code == 2 && expected.size() == 0) break;
      if (condition_code == 3 && !reading) break;
      if (condition_code == 4 && taken >= value) break;
      if (cycles == TIMEOUT) begin
        fail($sformatf("time-out waiting for %s", what));
        $display("FAIL last_accepted_tb: %0d errors", errors);
        $finish;
      end
      cycles++;
      sys_cycles(1);
    end
  endtask

  function automatic logic [185:0] slot_pattern(input int step, input int phase);
    logic [185:0] map;
    for (int s = 0; s < SLOTS; s++) begin
      map[s] = (s + phase) % step != 0;
    end
    return map;
  endfunction

  initial begin
    int first_track_words;

    $timeformat(-9, 3, " ns", 0);

    // RESET
    #1;
    rst_sys_n = 1'b0;
    rst_smp_n = 1'b0;
    #1;
    test_mode = 1'b0;
    #100;
    rst_sys_n = 1'b1;
    rst_smp_n = 1'b1;
    wait (sys_rst_n && sys_hand_rst_n);
    sys_cycles(2);

    // FIRST TRACK HELD AT ITS LAST WORD
    // The position wraps to 0 within 70 cycles of the last issue, so 300
    // cycles with the last word refused leave only its acceptance missing.
    hold_final = 1'b1;
    hand_over(slot_pattern(3, 1));
    wait_until("last word of the first track", 0);
    sys_cycles(300);
    if (tracks_read !== 8'd0 || !reading) begin
      fail($sformatf("first track counted (%0d) or left (reading %b) with its last word refused", tracks_read, reading));
    end

    // CLK_SMP RESET
    // The reader abandons the track with its last word still at the port.
    // The write side's end of the hand-off resets as well.
    track_abandoned[0] = 1'b1;
    rst_smp_n = 1'b0;
    track_toggle = 1'b0;
    sys_cycles(5);
    rst_smp_n = 1'b1;
    wait (sys_hand_rst_n);
    wait_until("reader idle after the abandon", 3);
    sys_cycles(10);
    if (!sb_valid || !sb_last || sb_id !== 8'(SLOTS - 1)) begin
      fail("last word of the abandoned track no longer at the port");
    end

    // SECOND TRACK STARTS BEHIND THE WAITING WORD
    hold_all = 1'b1;
    hand_over(slot_pattern(5, 2));
    first_track_words = track_words[0];
    wait_until("start of the second track", 1);
    sys_cycles(40);
    hold_final = 1'b0;
    hold_all   = 1'b0;
    wait_until("the waiting word accepted", 4, first_track_words);
    if (!reading) begin
      fail("waiting word accepted before the second track started");
    end
    hold_final = 1'b1;
    wait_until("last word of the second track", 0);
    sys_cycles(300);
    if (tracks_read !== 8'd0) begin
      fail($sformatf("TRACKS_READ %0d with the second track's last word refused", tracks_read));
    end
    hold_final = 1'b0;
    wait_until("end of the second track", 2);
    wait_until("reader idle after the second track", 3);
    sys_cycles(10);

    // THIRD TRACK WITHOUT A HOLD
    hand_over(slot_pattern(2, 0));
    wait_until("end of the third track", 2);
    wait_until("reader idle after the third track", 3);
    sys_cycles(10);

    if (tracks_read !== 8'd2 || counted != 2) begin
      fail($sformatf("TRACKS_READ %0d at the end, expected 2", tracks_read));
    end
    if (ack_toggle !== 1'b0) begin
      fail("acknowledgement not back at 0 after two tracks");
    end
`ifdef ERASED_SLOTS
    $display("stream: %0d words accepted, TRACKS_READ %0d, ERASED_SLOTS %0d", taken, tracks_read, erased_slots);
`else
    $display("stream: %0d words accepted, TRACKS_READ %0d", taken, tracks_read);
`endif
    if (errors == 0) begin
      $display("PASS last_accepted_tb");
    end else begin
      $display("FAIL last_accepted_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
