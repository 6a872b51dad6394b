// Unit testbench of the sync-block buffer with the macro and cell models.
`timescale 1ns / 1ps

module buffer_tb;

  // COMMAND CODES
  localparam int OP_START    = 1;
  localparam int OP_WORD     = 2;
  localparam int OP_DONE     = 3;
  localparam int OP_ABORT    = 4;
  localparam int OP_TRACK    = 5;
  localparam int OP_WAIT     = 6;
  localparam int OP_GAP      = 7;
  localparam int OP_READY    = 8;
  localparam int OP_STALL    = 9;
  localparam int OP_RELEASE  = 10;
  localparam int OP_WAITACC  = 11;
  localparam int OP_WAITIDLE = 12;
  localparam int OP_POSITION = 13;
  localparam int OP_COUNTERS = 14;
  localparam int OP_SMPRESET = 15;
  localparam int OP_SYSRESET = 16;
  localparam int OP_RATE     = 17;
  localparam int OP_END      = 18;
  localparam int OP_ENABLE   = 19;

  localparam int TIMEOUT = 400000;

  // CLOCKS
  logic clk_smp = 1'b0;
  logic clk_sys = 1'b0;

  always #5.9735 clk_smp = ~clk_smp;
  always #9.259 clk_sys = ~clk_sys;

  // RESETS
  logic rst_smp_n = 1'b1;
  logic rst_sys_n = 1'b1;
  logic test_mode = 1'b1;               // passes the first reset straight through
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
  logic        id_ok = 1'b0;
  logic [31:0] word = 32'd0;
  logic [4:0]  word_index = 5'd0;
  logic        word_ready = 1'b0;
  logic        block_done = 1'b0;
  logic        block_abort = 1'b0;
  logic        track_end = 1'b0;
  logic        extra_enable = 1'b0;     // stands in for register writes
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
  logic         sb_ready = 1'b0;
  logic         read_enable = 1'b1;
  logic [7:0]   tracks_read;
  logic         reading;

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
    .reader_slot_gray (slot_gray),
    .blocks_stored    (blocks_stored),
    .overrun_count    (overrun_count),
    .lost_tracks      (lost_tracks),
    .bad_id_count     (bad_id_count)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    rdc_sram u_sram (
      .clk0  (clk_write),
      .csb0  (sram_csb0[bank]),
      .web0  (sram_web0),
      .addr0 (sram_addr0),
      .din0  (sram_din0),
      .clk1  (clk_sys),
      .csb1  (sram_csb1[bank]),
      .addr1 (sram_addr1),
      .dout1 (sram_dout1[bank*32 +: 32])
    );
  end

  rdc_buffer_read u_read (
    .clk          (clk_sys),
    .rst_n        (sys_rst_n),
    .hand_rst_n   (sys_hand_rst_n),
    .held_map     (held_map),
    .track_toggle (track_toggle),
    .ack_toggle   (ack_toggle),
    .slot_gray    (slot_gray),
    .read_enable  (read_enable),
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
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $realtime, message);
  endtask

  // SB_READY DRIVER
  int          ready_mode = 0;          // 0 always, 1 mostly, 2 seldom
  int          stall_at = -1;           // hold sb_ready low with this many words accepted
  int          accepted = 0;
  logic [15:0] ready_lfsr = 16'hACE1;
  logic [15:0] gate_lfsr = 16'h1D2B;

  always @(posedge clk_sys) begin
    ready_lfsr <= {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
  end

  always @(posedge clk_sys) begin
    if (stall_at >= 0 && accepted + (sb_valid && sb_ready) >= stall_at) begin
      sb_ready <= 1'b0;
    end else if (ready_mode == 1) begin
      sb_ready <= ready_lfsr[2:0] != 3'd0;
    end else if (ready_mode == 2) begin
      sb_ready <= ready_lfsr[1:0] == 2'd0;
    end else begin
      sb_ready <= 1'b1;
    end
  end

  always @(posedge clk_smp) begin
    gate_lfsr    <= {gate_lfsr[14:0], gate_lfsr[15] ^ gate_lfsr[13] ^ gate_lfsr[12] ^ gate_lfsr[10]};
    extra_enable <= gate_lfsr[3:0] == 4'd0;
  end

  // STAGED WORD TAKEN AT ONCE
  always @(posedge clk_smp) begin
    if (smp_rst_n && sram_csb0 != 8'hFF) begin
      #0.1;
      if (!clk_write) begin
        fail("staged word not taken by the macro at the next edge");
      end
    end
  end

  // STREAM MONITOR
  logic [43:0] expected [0:65535];
  logic [43:0] received;
  logic [43:0] offered;
  logic        offered_valid = 1'b0;
  longint      rate_start = -1;
  int          rate_armed = 0;
  int          sys_cycle = 0;

  initial begin
    string expected_file;
    if (!$value$plusargs("expected=%s", expected_file)) begin
      $fatal(1, "no +expected file");
    end
    $readmemh(expected_file, expected);
  end

  always @(posedge clk_sys) begin
    sys_cycle <= sys_cycle + 1;
    received = {sb_id, 2'b00, sb_erasure, sb_last, sb_data};

    if (!sys_rst_n && sb_valid) begin
      fail("sb_valid high during clk_sys reset");
    end

    // An offered word stays on the port until accepted
    if (offered_valid && sys_rst_n && (!sb_valid || received !== offered)) begin
      fail($sformatf("offered word %h withdrawn or changed to %h", offered, received));
    end
    offered_valid = sys_rst_n && sb_valid && !sb_ready;
    offered = received;

    if (sb_valid && sb_ready && sys_rst_n) begin
      if (received !== expected[accepted]) begin
        fail($sformatf("word %0d: got %h, expected %h", accepted, received, expected[accepted]));
      end
      if (rate_armed == 1 && sb_id == 8'd0 && rate_start < 0) begin
        rate_start = sys_cycle;
      end
      if (rate_armed == 1 && sb_id == 8'd185 && sb_last) begin
        if (sys_cycle - rate_start != 4091) begin
          fail($sformatf("track took %0d cycles from first to last word, expected 4091", sys_cycle - rate_start));
        end else begin
          $display("rate: 4092 words in 4092 clk_sys cycles");
        end
        rate_armed = 2;
      end
      accepted <= accepted + 1;
    end
  end

  always @(negedge rst_sys_n) begin
    #0.01;
    if (sb_valid) begin
      fail("sb_valid still high after rst_sys_n asserted");
    end
  end

  // COMMANDS
  int          gap = 2;
  int          finished = 0;
  int          command_file;
  int          op;
  int          a;
  int          b;
  logic [31:0] c;

  // Inputs change 1 ns after the clk_smp edge, like a register's output, so
  // that no simulator orders them ahead of the gated clock's edge.
  task automatic smp_cycles(input int count);
    repeat (count) begin
      @(posedge clk_smp);
      #1;
    end
  endtask

  task automatic pulse(input int code);
    case (code)
      OP_START: block_start = 1'b1;
      OP_WORD:  word_ready  = 1'b1;
      OP_DONE:  block_done  = 1'b1;
      OP_ABORT: block_abort = 1'b1;
      default:  track_end   = 1'b1;
    endcase
    smp_cycles(1);
    block_start = 1'b0;
    word_ready  = 1'b0;
    block_done  = 1'b0;
    block_abort = 1'b0;
    track_end   = 1'b0;
    smp_cycles(gap - 1);
  endtask

  task automatic wait_for(input string what, input int condition_code, input int value);
    int cycles;
    cycles = 0;
    forever begin
      if (condition_code == 0 && accepted >= value) break;
      if (condition_code == 1 && !u_write.held_busy && !reading && !sb_valid) break;
      if (cycles == TIMEOUT) begin
        fail($sformatf("timeout waiting for %s", what));
        $finish;
      end
      cycles++;
      smp_cycles(1);
    end
  endtask

  initial begin
    string command_name;
    if (!$value$plusargs("commands=%s", command_name)) begin
      $fatal(1, "no +commands file");
    end
    if ($test$plusargs("trace")) begin
      $dumpfile("buffer_tb.vcd");
      $dumpvars(0, buffer_tb);
    end
    command_file = $fopen(command_name, "r");
    if (command_file == 0) begin
      $fatal(1, "cannot open %s", command_name);
    end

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

    while (!finished && $fscanf(command_file, "%d %d %d %h\n", op, a, b, c) == 4) begin
      case (op)
        OP_START: begin
          slot  = a[7:0];
          id_ok = b[0];
          pulse(OP_START);
        end
        OP_WORD: begin
          word_index = a[4:0];
          word       = c;
          pulse(OP_WORD);
        end
        OP_DONE:  pulse(OP_DONE);
        OP_ABORT: pulse(OP_ABORT);
        OP_TRACK: pulse(OP_TRACK);
        OP_WAIT:  smp_cycles(a);
        OP_GAP:   gap = a;
        OP_READY: ready_mode = a;
        OP_STALL: stall_at = a;
        OP_RELEASE: stall_at = -1;
        OP_WAITACC: wait_for("accepted words", 0, a);
        OP_WAITIDLE: begin
          wait_for("reader idle", 1, 0);
          smp_cycles(8);
        end
        OP_POSITION: begin
          if (u_write.reader_position !== a[7:0]) begin
            fail($sformatf("reader position seen in clk_smp %0d, expected %0d", u_write.reader_position, a));
          end
        end
        OP_COUNTERS: begin
          if ({blocks_stored, overrun_count, lost_tracks, bad_id_count} !== c || tracks_read !== a[7:0]) begin
            fail($sformatf("counters %h tracks %0d, expected %h tracks %0d",
                           {blocks_stored, overrun_count, lost_tracks, bad_id_count}, tracks_read, c, a));
          end
        end
        OP_SMPRESET: begin
          rst_smp_n = 1'b0;
          #(a);
          rst_smp_n = 1'b1;
          wait (smp_rst_n);
          #1;
          // The next command acts in the first cycle after the reset ends.
        end
        OP_SYSRESET: begin
          // b = 1 asserts only, b = 2 releases only
          if (b != 2) begin
            rst_sys_n = 1'b0;
            #(a);
          end
          if (b == 1) begin
            smp_cycles(1);
            continue;
          end
          ready_mode = 0;
          stall_at   = -1;
          rst_sys_n  = 1'b1;
          wait (sys_rst_n);
          @(posedge clk_sys);
          if (sb_valid || !sb_ready) begin
            fail("first clk_sys cycle after reset: expected sb_ready high and no word");
          end
          smp_cycles(1);
        end
        OP_ENABLE: read_enable = a[0];
        OP_RATE: begin
          rate_armed = 1;
          rate_start = -1;
        end
        OP_END: begin
          smp_cycles(20);
          if (accepted != a) begin
            fail($sformatf("%0d words accepted, expected %0d", accepted, a));
          end
          if (rate_armed != 2) begin
            fail("rate check did not run");
          end
          if (errors == 0) begin
            $display("BUFFER TEST PASS: %0d words checked", accepted);
          end else begin
            $display("BUFFER TEST FAIL: %0d errors", errors);
          end
          finished = 1;
        end
        default: begin
          fail($sformatf("unknown command %0d", op));
          $finish;
        end
      endcase
    end
    if (!finished) begin
      fail("command file ended without an end command");
    end
    $finish;
  end

endmodule
