// Sign-data LMS adaptation of the equalizer taps, one update per bit strobe.
module rdc_lms #(
  parameter int TAPS = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [TAPS*10-1:0] delay_line,
  input  logic signed [9:0]  residual,
  input  logic               adapt,
  input  logic               restore,
  input  logic [3:0]         lms_shift,
  output logic [TAPS*12-1:0] taps
);

  localparam int MAIN   = TAPS / 2;
  localparam int FIRST  = MAIN - 1;
  localparam int SECOND = MAIN + 1;

  logic signed [17:0] step;
  logic signed [17:0] step_next;
  logic [TAPS-1:0]    negative;     // sign of each delay_line sample at the last strobe
  logic               active;       // a step is applied at this strobe
  logic [4:0]         leak_count;
  logic               leaking;

  // STEP
  // The residual and the sample signs are registered at one strobe and the
  // taps move at the next, which keeps the shift and the adders in separate
  // stages.
  assign step_next = $signed({residual, 8'd0}) >>> lms_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step     <= '0;
      negative <= '0;
      active   <= 1'b0;
    end else begin
      step   <= adapt ? step_next : '0;
      active <= adapt;
      for (int k = 0; k < TAPS; k++)
        negative[k] <= delay_line[k*10+9];
    end
  end

  // LEAK
  // Without it the gain and the pair trade amplitude until the gain stage
  // clips, and the outer taps walk the centroid away over a few tracks. Every
  // 32nd applied step, each adapted tap moves by 1/256 of itself towards zero
  // in place of its sign step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      leak_count <= '0;
    else if (restore)
      leak_count <= '0;
    else if (active)
      leak_count <= leak_count + 5'd1;
  end

  assign leaking = active && leak_count == '0;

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

      logic signed [20:0] leak_delta;

      assign leak_delta = -21'($signed(acc[19:8]));

      if (k == FIRST) begin : g_pair
        always_comb begin
          if (leaking)
            delta = leak_delta;
          else begin
            case ({negative[FIRST], negative[SECOND]})
              2'b11:   delta = 21'(step) <<< 1;
              2'b00:   delta = -(21'(step) <<< 1);
              default: delta = '0;
            endcase
          end
        end
      end else begin : g_single
        assign delta = leaking ? leak_delta : (negative[k] ? 21'(step) : -21'(step));
      end

      assign sum = 21'(acc) + delta;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          acc <= '0;
        else if (restore)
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
