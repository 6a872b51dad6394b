// Timing-loop latency, measured between interpolations of a reference and a disturbed copy.
`timescale 1ns / 1ps

// Both copies of the interpolator and timing loop see the same equalized
// stream. At one interpolator output the disturbed copy gets another y, and
// the latency runs from that output to the first later output whose issue
// cycle or mu differs from the reference. A mu that the update left
// unchanged would only make the figure larger. To avoid that, the new y
// keeps the sign and the decision of the old one, so only the term of the
// previous decision changes, and the disturbance waits for a nonzero
// previous decision. The stream is the preamble tone at a tape speed offset
// of up to 2%, so the loop locks with a small control and a negative phase
// (mu clamped to zero) is rare. EXTRA_STAGES adds registers
// between interpolator and timing loop in both copies, to show the check
// failing on a longer loop.
module loop_latency_tb;

  parameter int EXTRA_STAGES = 0;
  parameter int TRIALS = 1000;
  localparam int LIMIT = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic signed [9:0] eq_sample = '0;
  logic [3:0] kp_shift = 4'd6;
  logic [3:0] ki_shift = 4'd10;

  always #5.9735 clk = ~clk;

  // TWO COPIES
  logic [7:0]        mu [2];
  logic              issue [2];
  logic signed [9:0] interp_y [2];
  logic              interp_valid [2];
  logic signed [9:0] loop_y [2];
  logic              loop_valid [2];
  logic              strobe [2];
  logic              strobe_delayed [2];
  logic signed [9:0] bit_y [2];
  logic signed [1:0] bit_decision [2];
  logic signed [9:0] bit_residual [2];
  logic              disturb;
  logic signed [9:0] moved_y;

  for (genvar c = 0; c < 2; c++) begin : g_copy
    logic signed [9:0] stage_y [EXTRA_STAGES+1];
    logic              stage_valid [EXTRA_STAGES+1];

    rdc_interpolator u_interpolator (
      .clk          (clk),
      .rst_n        (rst_n),
      .eq_sample    (eq_sample),
      .mu           (mu[c]),
      .issue        (issue[c]),
      .interp_y     (interp_y[c]),
      .interp_valid (interp_valid[c])
    );

    assign stage_y[0]     = (c == 1 && disturb) ? moved_y : interp_y[c];
    assign stage_valid[0] = interp_valid[c];

    for (genvar s = 1; s <= EXTRA_STAGES; s++) begin : g_extra
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage_y[s]     <= '0;
          stage_valid[s] <= 1'b0;
        end else begin
          stage_y[s]     <= stage_y[s-1];
          stage_valid[s] <= stage_valid[s-1];
        end
      end
    end

    assign loop_y[c]     = stage_y[EXTRA_STAGES];
    assign loop_valid[c] = stage_valid[EXTRA_STAGES];

    rdc_timing_loop u_timing_loop (
      .clk_front         (clk),
      .clk_free          (clk),
      .rst_n             (rst_n),
      .interp_y          (loop_y[c]),
      .interp_valid      (loop_valid[c]),
      .front_enable      (1'b1),
      .front_enable_next (1'b1),
      .loop_enable       (1'b1),
      .kp_shift          (kp_shift),
      .ki_shift          (ki_shift),
      .sync_mark         (1'b0),
      .mu                (mu[c]),
      .issue             (issue[c]),
      .strobe            (strobe[c]),
      .strobe_delayed    (strobe_delayed[c]),
      .bit_y             (bit_y[c]),
      .bit_decision      (bit_decision[c]),
      .bit_residual      (bit_residual[c]),
      .locked            (),
      .restart           ()
    );
  end

  always_comb begin
    if (interp_y[1] >= 10'sd128)
      moved_y = interp_y[1] < 10'sd320 ? 10'sd511 : 10'sd128;
    else if (interp_y[1] >= 10'sd0)
      moved_y = interp_y[1] < 10'sd64 ? 10'sd127 : 10'sd0;
    else if (interp_y[1] > -10'sd128)
      moved_y = interp_y[1] >= -10'sd64 ? -10'sd127 : -10'sd1;
    else
      moved_y = interp_y[1] > -10'sd320 ? -10'sd512 : -10'sd128;
  end

  // RECORDS PER COPY
  // For every interpolator output: the cycle and mu of its issue, and the
  // cycle of the output itself.
  int cycle;
  int output_count [2];
  int issue_cycles [2][$];
  int issue_mus [2][$];
  int out_issue_cycle [2][$];
  int out_mu [2][$];
  int out_cycle [2][$];
  int disturb_index;
  int disturbed_at;

  assign disturb = interp_valid[1] && disturbed_at < 0 && output_count[1] >= disturb_index
                   && bit_decision[1] != 2'sd0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (disturb)
        disturbed_at = output_count[1];
      for (int c = 0; c < 2; c++) begin
        if (interp_valid[c]) begin
          out_issue_cycle[c].push_back(issue_cycles[c].pop_front());
          out_mu[c].push_back(issue_mus[c].pop_front());
          out_cycle[c].push_back(cycle);
          output_count[c]++;
        end
        if (issue[c]) begin
          issue_cycles[c].push_back(cycle);
          issue_mus[c].push_back(int'(mu[c]));
        end
      end
      cycle++;
    end
  end

  // TRIALS
  int worst [4];
  int trials_by_spacing [4];
  int inconclusive = 0;
  int failures = 0;
  int overall = 0;

  initial begin
    for (int s = 0; s < 4; s++) begin
      worst[s] = 0;
      trials_by_spacing[s] = 0;
    end

    for (int trial = 0; trial < TRIALS; trial++) begin
      int found;
      int latency;
      int spacing;
      int seed;
      real speed;
      real phase;

      seed = trial * 7919 + 17;
      disturb_index = 300 + $urandom(seed) % 1200;
      kp_shift = 4'(6 + $urandom % 2);
      ki_shift = 4'd10;
      speed = 1.0 + 0.005 * real'(int'($urandom % 9) - 4);
      phase = real'($urandom % 1000) / 1000.0;

      #1 rst_n = 1'b0;
      for (int c = 0; c < 2; c++) begin
        output_count[c] = 0;
        issue_cycles[c].delete();
        issue_mus[c].delete();
        out_issue_cycle[c].delete();
        out_mu[c].delete();
        out_cycle[c].delete();
      end
      cycle = 0;
      disturbed_at = -1;
      eq_sample = '0;
      repeat (2) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;

      while (disturbed_at < 0 || output_count[1] < disturbed_at + 12) begin
        eq_sample = 10'($rtoi(362.0 * $sin(6.283185307 * phase)) + int'($urandom % 9) - 4);
        phase = phase + speed / 8.0;
        if (phase >= 1.0)
          phase = phase - 1.0;
        @(negedge clk);
      end

      found = 0;
      for (int j = disturbed_at + 1; j < output_count[1] && j < output_count[0]; j++) begin
        if (out_issue_cycle[1][j] != out_issue_cycle[0][j] || out_mu[1][j] != out_mu[0][j]) begin
          latency = out_cycle[1][j] - out_cycle[1][disturbed_at];
          spacing = out_issue_cycle[1][j] - out_issue_cycle[1][j-1];
          found = 1;
          break;
        end
      end

      if (!found) begin
        inconclusive++;
      end else begin
        if (spacing > 3)
          spacing = 0;
        trials_by_spacing[spacing]++;
        if (latency > worst[spacing])
          worst[spacing] = latency;
        if (latency > overall)
          overall = latency;
        if (latency > LIMIT) begin
          failures++;
          if (failures <= 5)
            $display("trial %0d: latency %0d cycles at strobe spacing %0d", trial, latency, spacing);
        end
      end
    end

    for (int s = 1; s <= 3; s++)
      $display("strobe spacing %0d: %0d trials, worst latency %0d cycles", s, trials_by_spacing[s], worst[s]);
    $display("other spacing: %0d trials, worst %0d; no difference seen: %0d trials",
             trials_by_spacing[0], worst[0], inconclusive);

    if (failures != 0)
      $fatal(1, "FAIL loop latency above %0d cycles in %0d trials", LIMIT, failures);
    for (int s = 1; s <= 3; s++)
      if (trials_by_spacing[s] == 0)
        $fatal(1, "FAIL no trial at strobe spacing %0d", s);
    if (inconclusive * 10 > TRIALS)
      $fatal(1, "FAIL %0d trials without a measurable update", inconclusive);
    $display("PASS loop latency at most %0d cycles", overall);
    $finish;
  end

endmodule
