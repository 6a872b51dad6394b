// Scan shift through every chain of the stitched netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 40.0;
  localparam int PATTERN = 128;             // bits checked at each scan_out

  // CLOCKS AND PORTS
  logic clk_smp = 1'b0;
  logic clk_sys = 1'b0;
  logic clk_ring = 1'b0;

  always #(PERIOD / 2) clk_smp = !clk_smp;
  always #(PERIOD / 2) clk_sys = !clk_sys;
  always #(PERIOD / 2) clk_ring = !clk_ring;

  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [31:0] sb_data;
  logic [7:0]  sb_id;
  logic        sb_erasure;
  logic        sb_last;
  logic        sb_valid;
  logic [15:0] servo_track_error;
  logic        servo_error_valid;
  logic        servo_sync_mark;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;

  // Resets stay released: with test_mode high they reach the flops directly.
  gansu_rdc dut (
    .clk_smp           (clk_smp),
    .rst_smp_n         (1'b1),
    .clk_sys           (clk_sys),
    .rst_sys_n         (1'b1),
    .clk_ring          (clk_ring),
    .rst_ring_n        (1'b1),
    .adc_data          (8'd0),
    .adc_gap           (1'b0),
    .sb_data           (sb_data),
    .sb_id             (sb_id),
    .sb_erasure        (sb_erasure),
    .sb_last           (sb_last),
    .sb_valid          (sb_valid),
    .sb_ready          (1'b0),
    .servo_track_error (servo_track_error),
    .servo_error_valid (servo_error_valid),
    .servo_sync_mark   (servo_sync_mark),
    .ring_in_data      (8'd0),
    .ring_in_frame     (1'b0),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // PATTERNS
  // A 16-bit LFSR with its own seed for each chain, so a chain that is one flop
  // long or short, or swapped with another, misses the pattern.
  function automatic bit pattern_bit(int chain, int index);
    logic [15:0] state = 16'hACE1 ^ (16'h1357 * (chain + 1));
    for (int step = 0; step < index; step++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
    return state[0];
  endfunction

  int longest;
  bit pattern [CHAINS][];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      pattern[chain] = new[CHAIN_LENGTH[chain] + PATTERN];
      for (int index = 0; index < CHAIN_LENGTH[chain] + PATTERN; index++) begin
        pattern[chain][index] = pattern_bit(chain, index);
      end
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
  end

  // SHIFT
  // Inputs change and outputs are sampled at the falling edge, half a period
  // away from the capturing edge of every chain.
  int edges;
  int failed;

  initial begin
    edges = 0;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end

    while (edges < longest + PATTERN) begin
      @(posedge clk_smp);
      edges++;
      @(negedge clk_smp);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        logic expected;
        length = CHAIN_LENGTH[chain];
        if (edges >= length && edges < length + PATTERN) begin
          expected = pattern[chain][edges - length] ^ CHAIN_INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = edges;
            end
          end
        end
        if (edges < length + PATTERN) begin
          scan_in[chain] = pattern[chain][edges];
        end
      end
    end

    // RESULTS
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("PASS scan chain %0d: %0d flops on %s, %0d bits returned", chain,
                 CHAIN_LENGTH[chain], CHAIN_CLOCK[chain], PATTERN);
      end else begin
        $display("FAIL scan chain %0d: %0d flops on %s, %0d of %0d bits wrong, first after edge %0d",
                 chain, CHAIN_LENGTH[chain], CHAIN_CLOCK[chain], mismatches[chain], PATTERN,
                 first_mismatch[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("PASS scan shift: %0d chains", CHAINS);
    end else begin
      $error("FAIL scan shift: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

  // A hung run must not look like a pass.
  initial begin
    #1;
    #(PERIOD * (longest + PATTERN + 16));
    $error("FAIL scan shift: time-out");
    $finish;
  end

endmodule
