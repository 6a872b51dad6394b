// ADC gain stage with decision-directed gain control at the bit strobes.
module rdc_gain (
  input  logic              clk_front,
  input  logic              clk_bit,
  input  logic              rst_n,
  input  logic [7:0]        adc_data,
  input  logic              adapt,
  input  logic              window_open,
  input  logic              signal_lost,
  input  logic              restart,
  input  logic [3:0]        agc_shift,
  input  logic signed [1:0] decision,
  input  logic signed [9:0] residual,
  output logic signed [9:0] sample,
  output logic              restore
);

  logic signed [7:0]  adc_reg;
  logic signed [19:0] product;
  logic signed [11:0] scaled;
  logic [19:0]        gain_acc;     // 12.8 unsigned, G = gain_acc[19:8]
  logic signed [18:0] gain_step;
  logic signed [10:0] level_error;
  logic signed [18:0] step_next;
  logic signed [21:0] gain_sum;
  logic [8:0]         lost_count;   // strobes of signal loss in an open window

  // DATAPATH
  assign scaled = 12'(product >>> 8);

  always_ff @(posedge clk_front or negedge rst_n) begin
    if (!rst_n) begin
      adc_reg <= '0;
      product <= '0;
      sample  <= '0;
    end else begin
      adc_reg <= adc_data;
      product <= 20'(adc_reg * $signed({1'b0, gain_acc[19:8]}));
      if (scaled > 12'sd511)
        sample <= 10'sd511;
      else if (scaled < -12'sd512)
        sample <= -10'sd512;
      else
        sample <= 10'(scaled);
    end
  end

  // RESTORE
  // Gain control and the LMS move only on decisions, so once the signal stays
  // under the slicer thresholds nothing raises it again. A loss that lasts 512
  // strobes of an open window puts G and the taps back to their reset values.
  // The count holds through the head gap. The first strobe of every window
  // after a head gap restores them as well, so that a track is acquired as
  // after reset whatever the level of the one before.
  assign restore = window_open && signal_lost && lost_count == 9'd511 || restart;

  always_ff @(posedge clk_bit or negedge rst_n) begin
    if (!rst_n)
      lost_count <= '0;
    else if (!signal_lost)
      lost_count <= '0;
    else if (window_open)
      lost_count <= lost_count + 9'd1;
  end

  // GAIN UPDATE
  // The step taken at one strobe is applied at the next one, which keeps the
  // residual path short.
  always_comb begin
    case (decision)
      2'sd1:   level_error = 11'(residual);
      -2'sd1:  level_error = -11'(residual);
      default: level_error = '0;
    endcase
    step_next = $signed({level_error, 8'd0}) >>> agc_shift;
    gain_sum  = $signed({2'b00, gain_acc}) - 22'(gain_step);
  end

  always_ff @(posedge clk_bit or negedge rst_n) begin
    if (!rst_n) begin
      gain_acc  <= 20'd1024 << 8;
      gain_step <= '0;
    end else begin
      if (restore)
        gain_acc <= 20'd1024 << 8;
      else if (gain_sum < 0)
        gain_acc <= '0;
      else if (gain_sum > 22'sh0fffff)
        gain_acc <= 20'hfffff;
      else
        gain_acc <= 20'(gain_sum);
      gain_step <= adapt ? step_next : '0;
    end
  end

endmodule
