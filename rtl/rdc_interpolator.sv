// Cubic Lagrange interpolator in Farrow form, evaluated at the NCO phase mu.
module rdc_interpolator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic signed [9:0] eq_sample,
  input  logic [7:0]        mu,
  input  logic              issue,
  output logic signed [9:0] interp_y,
  output logic              interp_valid
);

  // SAMPLE HISTORY
  // The window is (x[-1], x[0], x[1], x[2]) = (history_3, history_2,
  // history_1, eq_sample) and the bit lies between x[0] and x[1].
  logic signed [9:0] history_1;
  logic signed [9:0] history_2;
  logic signed [9:0] history_3;

  // COEFFICIENTS
  logic signed [13:0] sum_1;        // 6 c1
  logic signed [12:0] sum_2;        // 2 c2
  logic signed [13:0] sum_3;        // 6 c3
  logic signed [9:0]  base;
  logic signed [23:0] third_1;
  logic signed [23:0] third_3;
  logic signed [9:0]  coef_0;       // c0, units of 1
  logic signed [13:0] coef_1;       // c1, units of 1/4
  logic signed [13:0] coef_2;       // c2, units of 1/4
  logic signed [13:0] coef_3;       // c3, units of 1/4

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_1 <= '0;
      history_2 <= '0;
      history_3 <= '0;
      sum_1     <= '0;
      sum_2     <= '0;
      sum_3     <= '0;
      base      <= '0;
    end else begin
      history_1 <= eq_sample;
      history_2 <= history_1;
      history_3 <= history_2;
      sum_1     <= -(14'(history_3) <<< 1) - 14'(history_2) * 14'sd3
                   + 14'(history_1) * 14'sd6 - 14'(eq_sample);
      sum_2     <= 13'(history_3) - (13'(history_2) <<< 1) + 13'(history_1);
      sum_3     <= -14'(history_3) + 14'(history_2) * 14'sd3
                   - 14'(history_1) * 14'sd3 + 14'(eq_sample);
      base      <= history_2;
    end
  end

  // Division by 6 is a multiply by 683/1024, rounded down.
  assign third_1 = 24'(sum_1) * 24'sd683;
  assign third_3 = 24'(sum_3) * 24'sd683;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_0 <= '0;
      coef_1 <= '0;
      coef_2 <= '0;
      coef_3 <= '0;
    end else begin
      coef_0 <= base;
      coef_1 <= 14'(third_1 >>> 10);
      coef_2 <= 14'(sum_2) <<< 1;
      coef_3 <= 14'(third_3 >>> 10);
    end
  end

  // EVALUATION AT MU
  // y = c0 + c1 mu + (c2 + c3 mu) mu^2 in four register stages from mu.
  logic signed [8:0]  mu_signed;
  logic signed [9:0]  hold_0;
  logic signed [13:0] hold_2;
  logic signed [21:0] product_1;    // units of 2^-10
  logic signed [21:0] product_3;    // units of 2^-10
  logic [11:0]        mu_square;    // units of 2^-12
  logic [11:0]        mu_square_2;
  logic signed [22:0] linear;       // c0 + c1 mu, units of 2^-10
  logic signed [22:0] linear_3;
  logic signed [22:0] curve_sum;
  logic signed [13:0] curve;        // c2 + c3 mu, units of 1/4
  logic signed [25:0] curve_term;   // units of 2^-14
  logic signed [27:0] total;
  logic signed [13:0] rounded;
  logic [2:0]         valid;

  assign mu_signed = $signed({1'b0, mu});
  assign curve_sum = (23'(hold_2) <<< 8) + 23'(product_3);
  assign total     = (28'(linear_3) <<< 4) + 28'(curve_term) + 28'sd8192;
  assign rounded   = 14'(total >>> 14);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_0       <= '0;
      hold_2       <= '0;
      product_1    <= '0;
      product_3    <= '0;
      mu_square    <= '0;
      linear       <= '0;
      curve        <= '0;
      mu_square_2  <= '0;
      linear_3     <= '0;
      curve_term   <= '0;
      interp_y     <= '0;
      valid        <= '0;
      interp_valid <= 1'b0;
    end else begin
      hold_0       <= coef_0;
      hold_2       <= coef_2;
      product_1    <= 22'(coef_1 * mu_signed);
      product_3    <= 22'(coef_3 * mu_signed);
      mu_square    <= 12'(({8'd0, mu} * {8'd0, mu}) >> 4);

      linear       <= (23'(hold_0) <<< 10) + 23'(product_1);
      curve        <= 14'(curve_sum >>> 8);
      mu_square_2  <= mu_square;

      linear_3     <= linear;
      curve_term   <= 26'(curve * $signed({1'b0, mu_square_2}));

      if (rounded > 14'sd511)
        interp_y <= 10'sd511;
      else if (rounded < -14'sd512)
        interp_y <= -10'sd512;
      else
        interp_y <= 10'(rounded);

      valid        <= {valid[1:0], issue};
      interp_valid <= valid[2];
    end
  end

endmodule
