`timescale 1ns / 1ps

module interpolator_saturation_tb;

  localparam int TOLERANCE = 2;     // truncations of c1, c3 and the Horner stages
  localparam int SAMPLES = 6000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic signed [9:0] eq_sample = '0;
  logic [7:0] mu = '0;
  logic issue = 1'b0;
  logic signed [9:0] interp_y;
  logic interp_valid;

  always #5.9735 clk = ~clk;

  rdc_interpolator u_interpolator (
    .clk          (clk),
    .rst_n        (rst_n),
    .eq_sample    (eq_sample),
    .mu           (mu),
    .issue        (issue),
    .interp_y     (interp_y),
    .interp_valid (interp_valid)
  );

  // EXPECTED VALUES
  real  expected [$];
  int   stream [$];                 // eq_sample at each edge, newest last
  int   cycle = 0;
  int   errors = 0;
  int   checked = 0;
  int   high_checked = 0;
  int   low_checked = 0;
  int   worst = 0;
  string first_error = "";

  // Cubic Lagrange value on (x[-1], x[0], x[1], x[2]) at t = mu / 256
  function automatic real lagrange(int prior, int base, int following, int last, int step);
    real t;
    t = step / 256.0;
    return prior * (-t * (t - 1.0) * (t - 2.0) / 6.0)
         + base * ((t + 1.0) * (t - 1.0) * (t - 2.0) / 2.0)
         + following * (-(t + 1.0) * t * (t - 2.0) / 2.0)
         + last * ((t + 1.0) * t * (t - 1.0) / 6.0);
  endfunction

  task automatic report(string text);
    errors++;
    if (first_error == "")
      first_error = text;
    if (errors <= 10)
      $display("%s", text);
  endtask

  // An issue at an edge evaluates the coefficients of the samples that entered
  // two to five edges before it.
  task automatic drive(int value, logic strobe, logic [7:0] phase);
    @(negedge clk);
    eq_sample = 10'(value);
    issue = strobe;
    mu = phase;
    @(posedge clk);
    if (strobe)
      expected.push_back(lagrange(stream[$-4], stream[$-3], stream[$-2], stream[$-1], phase));
    stream.push_back(value);
    cycle++;
  endtask

  // OUTPUT CHECK
  // An output whose exact value lies beyond the 10-bit range by more than the
  // tolerance must be exactly 511 or -512.
  always @(negedge clk) begin
    real exact;
    int  nearest;
    int  seen;
    if (rst_n && interp_valid) begin
      if (expected.size() == 0) begin
        report($sformatf("cycle %0d: interp_valid with no interpolation issued", cycle));
      end else begin
        exact = expected.pop_front();
        seen = interp_y;
        checked++;
        if (exact > 511.0 + TOLERANCE) begin
          high_checked++;
          if (seen != 511)
            report($sformatf("cycle %0d: exact value %0.1f, interp_y %0d, expected 511", cycle, exact, seen));
        end else if (exact < -512.0 - TOLERANCE) begin
          low_checked++;
          if (seen != -512)
            report($sformatf("cycle %0d: exact value %0.1f, interp_y %0d, expected -512", cycle, exact, seen));
        end else begin
          nearest = $rtoi(exact >= 0.0 ? exact + 0.5 : exact - 0.5);
          if (nearest > 511)
            nearest = 511;
          if (nearest < -512)
            nearest = -512;
          if (seen - nearest > worst || nearest - seen > worst)
            worst = seen > nearest ? seen - nearest : nearest - seen;
          if (seen > nearest + TOLERANCE || seen < nearest - TOLERANCE)
            report($sformatf("cycle %0d: exact value %0.1f, interp_y %0d", cycle, exact, seen));
        end
      end
    end
  end

  // STIMULUS
  initial begin
    int level;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // The first issue waits until five samples have entered
    for (int i = 0; i < 6; i++)
      drive(0, 1'b0, 8'd0);

    // Square wave of period four at full scale, about 640 at mid phase
    for (int i = 0; i < SAMPLES; i++)
      drive((i / 2) % 2 ? -512 : 511, 1'b1, 8'($urandom));

    // Levels of a full-scale ADC wave at a gain of 4, every mu in turn
    for (int i = 0; i < SAMPLES; i++)
      drive((i / 2) % 2 ? -512 : 508, 1'b1, 8'(i));

    // Random samples at full and at half scale
    for (int i = 0; i < SAMPLES; i++)
      drive($urandom_range(1023, 0) - 512, $urandom_range(1, 0), 8'($urandom));
    for (int i = 0; i < SAMPLES; i++) begin
      level = $urandom_range(511, 0) - 256;
      drive(level, $urandom_range(3, 0) != 0, 8'($urandom));
    end
    for (int i = 0; i < 8; i++)
      drive(0, 1'b0, 8'd0);

    // VERDICT
    $display("%0d outputs checked, %0d at 511, %0d at -512, worst error %0d inside the range",
             checked, high_checked, low_checked, worst);
    if (expected.size() != 0)
      report($sformatf("%0d interpolations issued without an output", expected.size()));
    if (high_checked == 0 || low_checked == 0)
      report("the streams did not reach both saturation limits");
    if (errors == 0)
      $display("PASS interpolator_saturation_tb");
    else
      $display("FAIL interpolator_saturation_tb: %0d errors, first %s", errors, first_error);
    $finish;
  end

endmodule
