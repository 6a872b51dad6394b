// Sign-data LMS adaptation of the equalizer taps, one update per bit strobe.
module rdc_lms #(
  parameter int TAPS = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [TAPS*10-1:0] delay_line,
  input  logic signed [9:0]  residual,
  input  logic               adapt,
  input  logic [3:0]         lms_shift,
  output logic [TAPS*12-1:0] taps
);

  localparam int MAIN   = TAPS / 2;
  localparam int FIRST  = MAIN - 1;
  localparam int SECOND = MAIN + 1;

  logic signed [17:0] step;
  logic signed [17:0] step_next;
  logic [TAPS-1:0]    negative;     // sign of each delay_line sample at the last strobe

  // STEP
  // The residual and the sample signs are registered at one strobe and the
  // taps move at the next, which keeps the shift and the adders in separate
  // stages.
  assign step_next = $signed({residual, 8'd0}) >>> lms_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step     <= '0;
      negative <= '0;
    end else begin
      step <= adapt ? step_next : '0;
      for (int k = 0; k < TAPS; k++)
        negative[k] <= delay_line[k*10+9];
    end
  end

  // TAPS
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    if (k == MAIN) begin : g_main
      assign taps[k*12 +: 12] = 12'd1024;
    end else if (k == SECOND) begin : g_mirror
      assign taps[k*12 +: 12] = taps[FIRST*12 +: 12];
    end else begin : g_adapt
      logic signed [19:0] acc;      // tap in 12.8
      logic signed [20:0] delta;
      logic signed [20:0] sum;

      if (k == FIRST) begin : g_pair
        always_comb begin
          case ({negative[FIRST], negative[SECOND]})
            2'b11:   delta = 21'(step) <<< 1;
            2'b00:   delta = -(21'(step) <<< 1);
            default: delta = '0;
          endcase
        end
      end else begin : g_single
        assign delta = negative[k] ? 21'(step) : -21'(step);
      end

      assign sum = 21'(acc) + delta;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          acc <= '0;
        else if (sum > 21'sh07ffff)
          acc <= 20'sh7ffff;
        else if (sum < -21'sh080000)
          acc <= 20'sh80000;
        else
          acc <= 20'(sum);
      end

      assign taps[k*12 +: 12] = acc[19:8];
    end
  end

endmodule
