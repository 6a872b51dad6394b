// Detector, deframer and pilot against the models, cycle by cycle.
`timescale 1ns / 1ps

module detector_compare_tb;

  localparam int MAX_CYCLES = 400000;

  // STIMULUS AND EXPECTED OUTPUTS
  logic [29:0] stimulus [MAX_CYCLES];
  logic [75:0] expected [MAX_CYCLES];
  logic [31:0] length [1];
  string       folder;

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
  logic [4:0]        output_shift = '0;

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
    .output_shift      (output_shift),
    .sync_mark         (sync_mark),
    .servo_track_error (servo_track_error),
    .servo_error_valid (servo_error_valid),
    .servo_sync_mark   (servo_sync_mark)
  );

  logic [75:0] observed;

  assign observed = {3'b000, detected_bit, detected_valid, sync_mark, block_start, slot, id_ok,
                     word, word_index, word_ready, block_done, block_abort, in_block,
                     signal_lost, servo_track_error, servo_error_valid, servo_sync_mark};

  // RUN
  int cycles;
  int mismatches;
  int events;

  initial begin
    if (!$value$plusargs("folder=%s", folder)) begin
      $fatal(1, "FAIL no +folder= given");
    end
    length[0] = '0;
    $readmemh({folder, "/length.hex"}, length);
    cycles = int'(length[0]);
    if (cycles == 0 || cycles > MAX_CYCLES) begin
      $fatal(1, "FAIL stream length %0d", cycles);
    end
    $readmemh({folder, "/stream.hex"}, stimulus, 0, cycles - 1);
    $readmemh({folder, "/expect.hex"}, expected, 0, cycles - 1);

    mismatches = 0;
    events = 0;
    #2 rst_n = 1'b0;
    repeat (3) @(posedge clk_smp);
    rst_n = 1'b1;
    @(posedge clk_smp);

    // Inputs change 1 ns after the edge, as from registers with clock-to-output delay.
    for (int n = 0; n < cycles; n++) begin
      #1;
      {strobe, strobe_delayed, window_open, decision, y, residual, output_shift} = stimulus[n];
      @(negedge clk_smp);
      events += int'(sync_mark) + int'(word_ready) + int'(block_done) + int'(block_abort)
              + int'(servo_error_valid);
      if (observed !== expected[n]) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("MISMATCH cycle %0d: got %h expected %h", n, observed, expected[n]);
        end
      end
      @(posedge clk_smp);
    end

    $display("cycles %0d events %0d mismatches %0d", cycles, events, mismatches);
    if (mismatches != 0 || events == 0) begin
      $fatal(1, "FAIL detector_compare_tb");
    end
    $display("PASS detector_compare_tb");
    $finish;
  end

endmodule
