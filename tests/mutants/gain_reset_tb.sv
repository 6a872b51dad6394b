// Gain stage through a reset in mid-run, against the gain control rules of the read channel.
module gain_reset_tb;

  logic              clk = 1'b0;
  logic              clk_bit;
  logic              bit_open = 1'b0;  // latched strobe of the clk_bit gate
  logic              strobe = 1'b0;
  logic              rst_n = 1'b1;
  logic [7:0]        adc_data = 8'd64;
  logic              adapt = 1'b0;
  logic [3:0]        agc_shift = 4'd0;
  logic signed [1:0] decision = 2'sd0;
  logic signed [9:0] residual = 10'sd0;
  logic signed [9:0] sample;

  // CLOCKS
  // clk_front runs throughout. clk_bit passes an edge only after a cycle with the strobe high,
  // as the gate does.
  always #5 clk = ~clk;

  always @(negedge clk) bit_open <= strobe;

  assign clk_bit = clk & bit_open;

  rdc_gain u_gain (
    .clk_front   (clk),
    .clk_bit     (clk_bit),
    .rst_n       (rst_n),
    .adc_data    (adc_data),
    .adapt       (adapt),
    .window_open (1'b1),
    .signal_lost (1'b0),
    .restart     (1'b0),
    .agc_shift   (agc_shift),
    .decision    (decision),
    .residual    (residual),
    .sample      (sample),
    .restore     ()
  );

  // REFERENCE
  // G is kept as a 12.8 accumulator that resets to 1024 << 8. At a strobe it takes the step
  // computed at the strobe before, and a new step is computed from residual times decision
  // when adapting, or 0 otherwise.
  int    expected_acc;
  int    expected_step;
  int    mismatches = 0;
  string phase;

  function automatic int saturate10(int value);
    if (value > 511) return 511;
    if (value < -512) return -512;
    return value;
  endfunction

  function automatic int expected_sample();
    return saturate10(($signed(adc_data) * (expected_acc >>> 8)) >>> 8);
  endfunction

  task automatic reference_reset();
    expected_acc = 1024 << 8;
    expected_step = 0;
  endtask

  task automatic reference_strobe(input logic adapting, input int level_error);
    expected_acc = expected_acc - expected_step;
    if (expected_acc < 0) expected_acc = 0;
    if (expected_acc > 20'hfffff) expected_acc = 20'hfffff;
    expected_step = adapting ? (level_error * 256) >>> agc_shift : 0;
  endtask

  // STIMULUS STEPS
  // Inputs change 2 ns after a rising edge, and the checks look 1 ns before one.
  task automatic next_cycle();
    @(posedge clk);
    #2;
  endtask

  task automatic check_sample(input int expected);
    #7;
    if (sample !== 10'(expected)) begin
      mismatches++;
      $display("FAIL gain_reset_tb: %s, sample %0d, expected %0d (G %0d)", phase, sample, expected,
               expected_acc >>> 8);
    end
  endtask

  // One strobe, then three edges for the new G to reach the sample register.
  task automatic bit_strobe(input logic adapting, input logic signed [1:0] bit_decision,
                            input logic signed [9:0] bit_residual);
    adapt = adapting;
    decision = bit_decision;
    residual = bit_residual;
    strobe = 1'b1;
    next_cycle();
    strobe = 1'b0;
    adapt = 1'b0;
    decision = 2'sd0;
    residual = 10'sd0;
    reference_strobe(adapting, int'(bit_decision) * int'(bit_residual));
    repeat (3) next_cycle();
    check_sample(expected_sample());
    next_cycle();
  endtask

  // The reset is asserted between edges and held for four cycles with the strobe low, as the
  // channel's reset holds it.
  task automatic apply_reset();
    rst_n = 1'b0;
    reference_reset();
    repeat (4) next_cycle();
    check_sample(0);
    next_cycle();
    rst_n = 1'b1;
    repeat (3) next_cycle();
    check_sample(expected_sample());
    next_cycle();
  endtask

  // The first reset falls after time 0, so that the registers see its edge.
  initial begin
    #2;
    phase = "after the first reset";
    apply_reset();

    // Adapt with a level error of +40 at shift 0, a step of 40 in G.
    phase = "while adapting";
    repeat (4) bit_strobe(1'b1, 2'sd1, 10'sd40);
    if (expected_acc >>> 8 != 904) begin
      mismatches++;
      $display("FAIL gain_reset_tb: reference G %0d after four strobes, expected 904", expected_acc >>> 8);
    end

    // The last strobe left a step of 40 pending, which the reset must drop.
    phase = "in the reset in mid-run";
    apply_reset();
    phase = "after the reset in mid-run";
    repeat (4) bit_strobe(1'b0, 2'sd1, 10'sd40);

    // Adaptation resumes, one strobe late, with a level error of -20.
    phase = "adapting after the reset";
    repeat (2) bit_strobe(1'b1, -2'sd1, 10'sd20);
    if (expected_acc >>> 8 != 1044) begin
      mismatches++;
      $display("FAIL gain_reset_tb: reference G %0d after the reset, expected 1044", expected_acc >>> 8);
    end

    if (mismatches == 0) $display("PASS gain_reset_tb");
    else $display("FAIL gain_reset_tb: %0d mismatches", mismatches);
    $finish;
  end

endmodule
