// Testbench of the sync-block buffer while the reader finishes a track.
`timescale 1ns / 1ps

module buffer_finish_tb;

  localparam int SLOTS       = 186;
  localparam int WORDS       = 22;
  localparam int TRACK_WORDS = SLOTS * WORDS;
  localparam int BLOCK       = 1500;        // clk_smp cycles from one block start to the next
  localparam int WORD_SPACE  = 64;          // clk_smp cycles between a block's words
  localparam realtime SMP_HALF = 5.9735;
  localparam realtime SYS_HALF = 9.259;

  // CLOCKS
  // clk_smp stops low, at the first falling edge after smp_run drops.
  logic clk_smp = 1'b0;
  logic clk_sys = 1'b0;
  logic smp_run = 1'b1;

  always #(SMP_HALF) clk_smp = smp_run ? ~clk_smp : 1'b0;
  always #(SYS_HALF) clk_sys = ~clk_sys;

  // RESETS
  logic rst_smp_n = 1'b1;
  logic rst_sys_n = 1'b1;
  logic test_mode = 1'b1;                   // passes the first reset straight through
  logic smp_rst_n;
  logic smp_hand_rst_n;
  logic sys_rst_n;
  logic sys_hand_rst_n;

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

  // DEFRAMER SIDE
  logic        block_start = 1'b0;
  logic [7:0]  slot = 8'd0;
  logic [31:0] word = 32'd0;
  logic [4:0]  word_index = 5'd0;
  logic        word_ready = 1'b0;
  logic        block_done = 1'b0;
  logic        track_end = 1'b0;
  logic        gate_request;
  logic        clk_write;

  rdc_clock_gate u_gate_write (
    .clk         (clk_smp),
    .enable      (gate_request),
    .test_enable (1'b0),
    .gated_clk   (clk_write)
  );

  // DESIGN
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
  logic [7:0]   slot_gray;
  logic [7:0]   blocks_stored;
  logic [7:0]   overrun_count;
  logic [7:0]   lost_tracks;
  logic [7:0]   bad_id_count;
  logic [31:0]  sb_data;
  logic [7:0]   sb_id;
  logic         sb_erasure;
  logic         sb_last;
  logic         sb_valid;
  logic         sb_ready = 1'b1;
  logic [7:0]   tracks_read;
  logic         reading;

  rdc_buffer_write u_write (
    .clk_write        (clk_write),
    .clk_free         (clk_smp),
    .rst_n            (smp_rst_n),
    .hand_rst_n       (smp_hand_rst_n),
    .block_start      (block_start),
    .slot             (slot),
    .id_ok            (1'b1),
    .word             (word),
    .word_index       (word_index),
    .word_ready       (word_ready),
    .block_done       (block_done),
    .block_abort      (1'b0),
    .track_end        (track_end),
    .gate_request     (gate_request),
    .sram_csb0        (sram_csb0),
    .sram_web0        (sram_web0),
    .sram_addr0       (sram_addr0),
    .sram_din0        (sram_din0),
    .held_map         (held_map),
    .track_toggle     (track_toggle),
    .ack_toggle       (ack_toggle),
    .reader_slot_gray (slot_gray),
    .blocks_stored    (blocks_stored),
    .overrun_count    (overrun_count),
    .lost_tracks      (lost_tracks),
    .bad_id_count     (bad_id_count)
  );

  // The low-power line's reader runs behind the read-side gate, and each macro's
  // read port behind a gate of its own.
`ifdef READ_GATE
  logic reader_active;
  logic clk_sys_read;

  rdc_clock_gate u_gate_read (
    .clk         (clk_sys),
    .enable      (reader_active),
    .test_enable (1'b0),
    .gated_clk   (clk_sys_read)
  );
`endif

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    rdc_sram u_sram (
      .clk0        (clk_write),
      .csb0        (sram_csb0[bank]),
      .web0        (sram_web0),
      .addr0       (sram_addr0),
      .din0        (sram_din0),
      .clk1        (clk_sys),
      .csb1        (sram_csb1[bank]),
      .addr1       (sram_addr1),
`ifdef READ_GATE
      .test_enable (1'b0),
`endif
      .dout1       (sram_dout1[bank*32 +: 32])
    );
  end

  rdc_buffer_read u_read (
    .clk          (clk_sys),
`ifdef READ_GATE
    .clk_read     (clk_sys_read),
    .active       (reader_active),
`endif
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
    .reading      (reading)
  );

  // ERROR COUNT
  string run_name = "stall";
  int    errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("ERROR %s at %0.1f ns: %s", run_name, $realtime, message);
  endtask

  // TRACK CONTENT
  // stored[t][s] marks slot s of handed-over track t as written in full; its
  // words are made from the track, slot and word numbers.
  bit stored [4][SLOTS];

  function automatic logic [31:0] data_of(input int track, input int block_slot, input int index);
    return {8'(track), 8'(block_slot), 8'(index), 8'(track * 37 + block_slot * 11 + index * 5)};
  endfunction

  // STREAM MONITOR
  // sb_ready falls at the edge that takes word stall_at and stays low for stall_time.
  int      accepted = 0;                    // words of every track
  int      track_words [4];
  int      erased_slots [4];
  int      read_track = 0;
  int      stall_at = -1;
  realtime stall_time = 0.0;
  event    stall_begins;

  always @(posedge clk_sys) begin
    if (sys_rst_n && sb_valid && sb_ready) begin
      automatic int index = track_words[read_track] % WORDS;
      automatic int expected_slot = track_words[read_track] / WORDS;
      automatic bit expected_erased = !stored[read_track][expected_slot];
      if (sb_id != 8'(expected_slot) || sb_last != (index == WORDS - 1) || sb_erasure != expected_erased
          || sb_data != (expected_erased ? 32'd0 : data_of(read_track, expected_slot, index)))
        fail($sformatf("track %0d word %0d: slot %0d erasure %0d last %0d data %08h, expected slot %0d erasure %0d",
                       read_track, track_words[read_track], sb_id, sb_erasure, sb_last, sb_data,
                       expected_slot, expected_erased));
      if (sb_last && sb_erasure)
        erased_slots[read_track]++;
      accepted++;
      track_words[read_track]++;
      if (accepted == stall_at) begin
        sb_ready <= 1'b0;
        -> stall_begins;
      end
      if (track_words[read_track] == TRACK_WORDS)
        read_track++;
    end
  end

  // SB_READY RELEASE
  initial begin
    @(stall_begins);
    #1;
    $display("stall %s: sb_ready low at %0.1f ns with %0d words of the track taken, reader position %0d",
             run_name, $realtime, track_words[read_track], u_read.position);
    #(stall_time);
    @(posedge clk_sys);
    sb_ready <= 1'b1;
  end

  // WRITE SIDE DRIVER
  // Inputs change 1 ns after the clk_smp edge, like a register's output.
  int handed = 0;                           // tracks ended, lost ones included

  task automatic smp_cycles(input int count);
    repeat (count) begin
      @(posedge clk_smp);
      #1;
    end
  endtask

  task automatic write_block(input int block_slot);
    slot        = 8'(block_slot);
    block_start = 1'b1;
    smp_cycles(1);
    block_start = 1'b0;
    smp_cycles(WORD_SPACE - 1);
    for (int index = 0; index < WORDS; index++) begin
      word_index = 5'(index);
      word       = data_of(handed, block_slot, index);
      word_ready = 1'b1;
      smp_cycles(1);
      word_ready = 1'b0;
      smp_cycles(WORD_SPACE - 1);
    end
    block_done = 1'b1;
    smp_cycles(1);
    block_done = 1'b0;
    smp_cycles(BLOCK - (WORDS + 1) * WORD_SPACE - 1);
    stored[handed][block_slot] = 1'b1;
  endtask

  task automatic end_track();
    track_end = 1'b1;
    smp_cycles(1);
    track_end = 1'b0;
    handed++;
  endtask

  task automatic wait_read(input int tracks, input realtime limit);
    realtime start;
    start = $realtime;
    while (read_track < tracks) begin
      #100;
      if ($realtime - start > limit) begin
        fail($sformatf("track %0d not read within %0.0f us (%0d of its words taken)", read_track, limit / 1000.0,
                       track_words[read_track]));
        return;
      end
    end
  endtask

  // RUNS
  // stall: a track of four blocks, then after a 1,000-sample gap a full track, with
  // sb_ready low for 300 us once stall_at words of the first track are taken. No block
  // of the full track may be refused, since every slot of the first had been read.
  task automatic run_stall();
    void'($value$plusargs("stall_words=%d", stall_at));
    if (stall_at < 0) begin
      fail("no +stall_words");
      return;
    end
    run_name   = $sformatf("stall_%0d", stall_at);
    stall_time = 300000.0;
    write_block(3);
    write_block(40);
    write_block(90);
    write_block(150);
    end_track();
    smp_cycles(1000);
    for (int block_slot = 0; block_slot < SLOTS; block_slot++)
      write_block(block_slot);
    end_track();
    wait_read(2, 200000.0);
    smp_cycles(200);
    check_counters(2);
    if (erased_slots[1] != 0)
      fail($sformatf("%0d slots of the full track streamed erased", erased_slots[1]));
  endtask

  // clock_stop: clk_smp stops low from the middle of a streamed track until 5 us after its
  // last word is taken, then runs again. The next track must be handed over and read.
  task automatic run_clock_stop();
    run_name = "clock_stop";
    for (int block_slot = 0; block_slot < 12; block_slot++)
      write_block(block_slot * 15);
    end_track();
    wait (track_words[0] >= TRACK_WORDS / 2);
    smp_run = 1'b0;
    @(negedge clk_smp);
    $display("stop %s: clk_smp stopped at %0.1f ns with %0d words of the track taken, reader position %0d",
             run_name, $realtime, track_words[0], u_read.position);
    wait (read_track == 1);
    #5000;
    $display("stop %s: clk_smp restarts at %0.1f ns, reader position %0d, acknowledgement %0d", run_name,
             $realtime, u_read.position, ack_toggle);
    smp_run = 1'b1;
    smp_cycles(40);
    for (int block_slot = 0; block_slot < 6; block_slot++)
      write_block(block_slot);
    end_track();
    wait_read(2, 200000.0);
    smp_cycles(200);
    check_counters(2);
  endtask

  task automatic check_counters(input int tracks);
    $display("counters %s: OVERRUN_COUNT %0d, LOST_TRACKS %0d, BAD_ID_COUNT %0d, TRACKS_READ %0d, erased slots %0d then %0d",
             run_name, overrun_count, lost_tracks, bad_id_count, tracks_read, erased_slots[0], erased_slots[1]);
    if (overrun_count != 8'd0)
      fail($sformatf("OVERRUN_COUNT %0d, expected 0", overrun_count));
    if (lost_tracks != 8'd0)
      fail($sformatf("LOST_TRACKS %0d, expected 0", lost_tracks));
    if (tracks_read != 8'(tracks))
      fail($sformatf("TRACKS_READ %0d, expected %0d", tracks_read, tracks));
    if (accepted != tracks * TRACK_WORDS)
      fail($sformatf("%0d words taken, expected %0d", accepted, tracks * TRACK_WORDS));
  endtask

  initial begin
    void'($value$plusargs("run=%s", run_name));

    // Simulators that start every flop at 0 see no reset edge unless the
    // synchronized nets start high, so the first reset goes through in test mode.
    #1;
    rst_smp_n = 1'b0;
    rst_sys_n = 1'b0;
    #1;
    test_mode = 1'b0;
    #100;
    rst_smp_n = 1'b1;
    rst_sys_n = 1'b1;
    wait (smp_rst_n && sys_rst_n && smp_hand_rst_n && sys_hand_rst_n);
    smp_cycles(1);

    case (run_name)
      "stall":      run_stall();
      "clock_stop": run_clock_stop();
      default:      fail($sformatf("no run named %s", run_name));
    endcase

    if (errors == 0)
      $display("PASS %s", run_name);
    else
      $display("FAIL %s: %0d errors", run_name, errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #20ms;
    fail("watchdog");
    $display("FAIL %s: %0d errors", run_name, errors);
    $finish;
  end

endmodule
