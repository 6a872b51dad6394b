`timescale 1ns / 1ps

module counters_tb;

  localparam int SLOTS  = 186;
  localparam int WORDS  = 22;
  localparam int EVENTS = 300;           // per counter, enough to saturate at 255

  // CLOCKS AND RESETS
  logic clk_smp = 1'b0;
  logic rst_smp_n = 1'b1;
  logic test_mode = 1'b1;                // passes the first reset straight through
  logic smp_rst_n;
  logic smp_hand_rst_n;

  always #5.9735 clk_smp = ~clk_smp;

  rdc_reset_sync u_rst_smp (
    .clk         (clk_smp),
    .reset_in_n  (rst_smp_n),
    .test_mode   (test_mode),
    .reset_out_n (smp_rst_n)
  );

  rdc_reset_sync u_rst_smp_hand (
    .clk         (clk_smp),
    .reset_in_n  (rst_smp_n),
    .test_mode   (test_mode),
    .reset_out_n (smp_hand_rst_n)
  );

  // DEFRAMER AND READER SIDE
  logic        block_start = 1'b0;
  logic [7:0]  slot = 8'd0;
  logic        id_ok = 1'b0;
  logic [31:0] word = 32'd0;
  logic [4:0]  word_index = 5'd0;
  logic        word_ready = 1'b0;
  logic        block_done = 1'b0;
  logic        block_abort = 1'b0;
  logic        track_end = 1'b0;
  logic        ack_toggle = 1'b0;
  logic [7:0]  reader_slot_gray = 8'd0;  // reader parked at slot 0
  logic        extra_enable = 1'b0;      // register writes open the same gate
  logic        gate_request;
  logic        clk_write;

  rdc_clock_gate u_gate_write (
    .clk         (clk_smp),
    .enable      (gate_request | extra_enable),
    .test_enable (1'b0),
    .gated_clk   (clk_write)
  );

  // DESIGN
  logic [7:0]   sram_csb0;
  logic         sram_web0;
  logic [8:0]   sram_addr0;
  logic [31:0]  sram_din0;
  logic [185:0] held_map;
  logic         track_toggle;
  logic [7:0]   blocks_stored;
  logic [7:0]   overrun_count;
  logic [7:0]   lost_tracks;
  logic [7:0]   bad_id_count;

  rdc_buffer_write u_write (
    .clk_write        (clk_write),
    .clk_free         (clk_smp),
    .rst_n            (smp_rst_n),
    .hand_rst_n       (smp_hand_rst_n),
    .block_start      (block_start),
    .slot             (slot),
    .id_ok            (id_ok),
    .word             (word),
    .word_index       (word_index),
    .word_ready       (word_ready),
    .block_done       (block_done),
    .block_abort      (block_abort),
    .track_end        (track_end),
    .gate_request     (gate_request),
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

  // ERROR COUNT
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $realtime, message);
    end
  endtask

  // EXTRA GATE EDGES
  logic [15:0] gate_lfsr = 16'h1D2B;

  always @(posedge clk_smp) begin
    gate_lfsr    <= {gate_lfsr[14:0], gate_lfsr[15] ^ gate_lfsr[13] ^ gate_lfsr[12] ^ gate_lfsr[10]};
    extra_enable <= gate_lfsr[2:0] == 3'd0;
  end

  // MACRO WRITES
  int writes = 0;
  logic writes_allowed = 1'b0;

  always @(posedge clk_write) begin
    if (smp_rst_n && sram_csb0 != 8'hFF) begin
      writes++;
      if (!writes_allowed) begin
        fail($sformatf("macro write to address %0d of a dropped block", sram_addr0));
      end
    end
  end

  // STIMULUS
  // Inputs change 1 ns after the clk_smp edge so that the gated clock's edge
  // sees the old values, as it does behind the deframer's registers.
  task automatic smp_cycles(input int count);
    repeat (count) begin
      @(posedge clk_smp);
      #1;
    end
  endtask

  task automatic send_block(input logic [7:0] block_slot, input logic block_id_ok, input int block_words);
    slot        = block_slot;
    id_ok       = block_id_ok;
    block_start = 1'b1;
    smp_cycles(1);
    block_start = 1'b0;
    smp_cycles(8);
    for (int index = 0; index < block_words; index++) begin
      word_index = 5'(index);
      word       = {block_slot, 3'd0, word_index, 16'hC0DE};
      word_ready = 1'b1;
      smp_cycles(1);
      word_ready = 1'b0;
      smp_cycles(1);
    end
    block_done = 1'b1;
    smp_cycles(1);
    block_done = 1'b0;
    smp_cycles(3);
  endtask

  task automatic end_track;
    track_end = 1'b1;
    smp_cycles(1);
    track_end = 1'b0;
    smp_cycles(4);
  endtask

  // COUNTER CHECK
  int expected_bad_id  = 0;
  int expected_overrun = 0;
  int expected_lost    = 0;
  int expected_stored  = 0;

  function automatic int saturated(input int count);
    return count > 255 ? 255 : count;
  endfunction

  task automatic check_counters(input string what);
    if (bad_id_count !== 8'(saturated(expected_bad_id))) begin
      fail($sformatf("%s: BAD_ID_COUNT %0d, expected %0d", what, bad_id_count, saturated(expected_bad_id)));
    end
    if (overrun_count !== 8'(saturated(expected_overrun))) begin
      fail($sformatf("%s: OVERRUN_COUNT %0d, expected %0d", what, overrun_count, saturated(expected_overrun)));
    end
    if (lost_tracks !== 8'(saturated(expected_lost))) begin
      fail($sformatf("%s: LOST_TRACKS %0d, expected %0d", what, lost_tracks, saturated(expected_lost)));
    end
    if (blocks_stored !== 8'(expected_stored)) begin
      fail($sformatf("%s: BLOCKS_STORED %0d, expected %0d", what, blocks_stored, expected_stored));
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // RESET
    // Flops that start at 0 see no reset edge from a synchronizer, so the
    // first reset goes through in test mode.
    #1;
    rst_smp_n = 1'b0;
    #1;
    test_mode = 1'b0;
    #100;
    rst_smp_n = 1'b1;
    wait (smp_rst_n && smp_hand_rst_n);
    smp_cycles(4);
    check_counters("after reset");

    // FAILING IDS
    // Even blocks name a slot above 185 with a passing parity, odd ones fail
    // the parity.
    for (int block = 0; block < EVENTS; block++) begin
      if (block % 2 == 0) begin
        send_block(8'(SLOTS + (block / 2) % (256 - SLOTS)), 1'b1, 3);
      end else begin
        send_block(8'((block * 7) % SLOTS), 1'b0, WORDS);
      end
      expected_bad_id++;
      check_counters($sformatf("failing ID %0d", block + 1));
    end
    $display("failing IDs: %0d blocks, BAD_ID_COUNT %0d", EVENTS, bad_id_count);

    // OVERRUNS
    // The first track end hands the held copy to a reader that never
    // acknowledges, and position 0 lies at or below every slot.
    end_track;
    check_counters("held copy handed over");
    for (int block = 0; block < EVENTS; block++) begin
      send_block(8'((block * 11) % SLOTS), 1'b1, WORDS);
      expected_overrun++;
      check_counters($sformatf("overrun %0d", block + 1));
    end
    $display("overruns: %0d blocks, OVERRUN_COUNT %0d", EVENTS, overrun_count);

    // LOST TRACKS
    for (int track = 0; track < EVENTS; track++) begin
      end_track;
      expected_lost++;
      check_counters($sformatf("lost track %0d", track + 1));
    end
    $display("lost tracks: %0d track ends, LOST_TRACKS %0d", EVENTS, lost_tracks);

    // STORED BLOCKS AFTER THE ACKNOWLEDGEMENT
    ack_toggle = track_toggle;
    smp_cycles(10);
    if (u_write.held_busy !== 1'b0) begin
      fail("held copy still owned after the acknowledgement");
    end
    writes_allowed = 1'b1;
    for (int block = 0; block < 4; block++) begin
      send_block(8'(block * 40 + 3), 1'b1, WORDS);
      expected_stored++;
      check_counters($sformatf("stored block %0d", block + 1));
    end
    send_block(8'd255, 1'b1, 2);
    expected_bad_id++;
    check_counters("failing ID at saturation");
    if (writes != 4 * WORDS) begin
      fail($sformatf("%0d macro writes for four stored blocks, expected %0d", writes, 4 * WORDS));
    end

    if (errors == 0) begin
      $display("PASS counters_tb");
    end else begin
      $display("FAIL counters_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL counters_tb: time-out");
    $finish;
  end

endmodule
