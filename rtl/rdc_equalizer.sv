// T/2 FIR equalizer with a fixed main tap and a symmetric pair around it.
module rdc_equalizer #(
  parameter int TAPS = 12
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic signed [9:0]   sample,
  // The main tap is fixed and the upper pair tap repeats the lower one,
  // so their fields are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TAPS*12-1:0]  taps,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic signed [9:0]   eq_sample,
  output logic [TAPS*10-1:0]  delay_line
);

  localparam int MAIN   = TAPS / 2;
  localparam int FIRST  = MAIN - 1;
  localparam int SECOND = MAIN + 1;
  localparam int TERMS  = TAPS - 1;
  localparam int GROUPS = (TERMS + 3) / 4;

  // The LMS gradient must use the samples that made bit_y. The strobe comes
  // 13 cycles after the newest of them left line[0]: 4 here (products, two
  // adder levels, saturation), 1 for the interpolator history, 2 for the
  // Farrow coefficients, 4 from mu to interp_y and 1 for the slicer. So
  // delay_line[k] is line[ALIGN + k], the sample x[m - k] where m is the
  // base sample of the interpolation (the one at or before the bit).
  localparam int ALIGN  = 13;
  localparam int LENGTH = ALIGN + TAPS;

  logic signed [9:0]  line [LENGTH];
  logic signed [10:0] pair_sum;
  logic signed [22:0] product [TERMS-1];
  logic signed [22:0] term [TERMS];
  logic signed [24:0] group_next [GROUPS];
  logic signed [24:0] group_sum [GROUPS];
  logic signed [27:0] total_next;
  logic signed [27:0] total;
  logic signed [17:0] scaled;

  // DELAY LINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LENGTH; i++)
        line[i] <= '0;
      pair_sum <= '0;
    end else begin
      line[0] <= sample;
      for (int i = 1; i < LENGTH; i++)
        line[i] <= line[i-1];
      pair_sum <= 11'(line[FIRST-1]) + 11'(line[SECOND-1]);
    end
  end

  for (genvar k = 0; k < TAPS; k++) begin : g_export
    assign delay_line[k*10 +: 10] = line[ALIGN+k];
  end

  // PRODUCTS
  // The pair shares one multiplier on the sum of its two samples. The main
  // tap is a shift, taken one position later to match the product stage.
  for (genvar k = 0; k < TAPS; k++) begin : g_product
    if (k != MAIN && k != SECOND) begin : g_tap
      localparam int SLOT = (k < FIRST) ? k : (k == FIRST) ? TERMS - 2 : k - 3;
      logic signed [10:0] operand;

      if (k == FIRST) begin : g_pair
        assign operand = pair_sum;
      end else begin : g_single
        assign operand = 11'(line[k]);
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          product[SLOT] <= '0;
        else
          product[SLOT] <= 23'(operand * $signed(taps[k*12 +: 12]));
      end
    end
  end

  // ADDER TREE
  always_comb begin
    for (int i = 0; i < TERMS - 1; i++)
      term[i] = product[i];
    term[TERMS-1] = 23'(line[MAIN+1]) <<< 10;
    for (int g = 0; g < GROUPS; g++) begin
      group_next[g] = '0;
      for (int i = 4 * g; i < 4 * g + 4; i++)
        if (i < TERMS)
          group_next[g] = group_next[g] + 25'(term[i]);
    end
    total_next = '0;
    for (int g = 0; g < GROUPS; g++)
      total_next = total_next + 28'(group_sum[g]);
  end

  assign scaled = 18'(total >>> 10);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++)
        group_sum[g] <= '0;
      total     <= '0;
      eq_sample <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++)
        group_sum[g] <= group_next[g];
      total <= total_next;
      if (scaled > 18'sd511)
        eq_sample <= 10'sd511;
      else if (scaled < -18'sd512)
        eq_sample <= -10'sd512;
      else
        eq_sample <= 10'(scaled);
    end
  end

endmodule
