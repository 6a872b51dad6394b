// Pilot correlator 0 under residuals from the slicer, checked for the case of mutant 21.
module pilot_carry_reach #(
  parameter int RESIDUAL_LIMIT = 256,
  parameter bit DIGITS = 1'b0              // 0: bound on the correlation, 1: digits of its carry-save form
) (
  input logic              clk,
  input logic              rst_n,
  input logic signed [9:0] residual,
  input logic              window_open,
  input logic              strobe_delayed,
  input logic [4:0]        output_shift,
  input logic              sync_mark
);

  localparam int PERIOD = 90;                // bits per cycle of the first pilot
  localparam int PERIOD_SUM = 7272;          // sum of its reference magnitudes over one cycle
  localparam int WINDOW_SUM = 20 * PERIOD_SUM;
  localparam logic signed [31:0] WINDOW_BOUND = 32'(RESIDUAL_LIMIT * WINDOW_SUM);  // 37,232,640 from the slicer

  rdc_pilot u_pilot (
    .clk_bit           (clk),
    .clk_free          (clk),
    .rst_n             (rst_n),
    .residual          (residual),
    .window_open       (window_open),
    .strobe_delayed    (strobe_delayed),
    .output_shift      (output_shift),
    .sync_mark         (sync_mark),
    .servo_track_error (),
    .servo_error_valid (),
    .servo_sync_mark   ()
  );

  // REFERENCE OF THE FIRST PILOT
  // round(127 * sin(2 * pi * j / 180)), j = 0..45, restated here so that the proof checks the
  // design's table against it
  localparam logic [6:0] SINE [0:45] = '{
    7'd0,   7'd4,   7'd9,   7'd13,  7'd18,  7'd22,  7'd26,  7'd31,
    7'd35,  7'd39,  7'd43,  7'd48,  7'd52,  7'd56,  7'd60,  7'd63,
    7'd67,  7'd71,  7'd75,  7'd78,  7'd82,  7'd85,  7'd88,  7'd91,
    7'd94,  7'd97,  7'd100, 7'd103, 7'd105, 7'd108, 7'd110, 7'd112,
    7'd114, 7'd116, 7'd118, 7'd119, 7'd121, 7'd122, 7'd123, 7'd124,
    7'd125, 7'd126, 7'd126, 7'd127, 7'd127, 7'd127
  };

  typedef logic [7:0] byte_table_t [0:PERIOD-1];
  typedef logic [12:0] sum_table_t [0:PERIOD-1];

  // {sign, magnitude} of the sine at a position 0..179 in steps of 2 pi / 180
  function automatic logic [7:0] sine_at(input int position);
    int quadrant;
    int offset;
    quadrant = position / 45;
    offset = position % 45;
    return {quadrant >= 2, (quadrant % 2 == 1) ? SINE[45 - offset] : SINE[offset]};
  endfunction

  // Tables by bit of the pilot cycle, built at elaboration
  function automatic byte_table_t phase_table();
    byte_table_t table_value;
    for (int step = 0; step < PERIOD; step++) begin
      table_value[step] = {2'((2 * step + 2) % 180 / 45), 6'((2 * step + 2) % 180 % 45)};
    end
    return table_value;
  endfunction

  function automatic byte_table_t reference_table();
    byte_table_t table_value;
    for (int step = 0; step < PERIOD; step++) begin
      table_value[step] = sine_at(2 * step);
    end
    return table_value;
  endfunction

  function automatic sum_table_t sum_table();
    sum_table_t table_value;
    int sum;
    sum = 0;
    for (int step = 0; step < PERIOD; step++) begin
      table_value[step] = 13'(sum);
      sum = sum + int'(sine_at(2 * step)[6:0]);
    end
    return table_value;
  endfunction

  localparam byte_table_t PHASE = phase_table();
  localparam byte_table_t REFERENCE = reference_table();
  localparam sum_table_t MAGNITUDE_SUM = sum_table();

  // START
  // The bound part starts from a reset. The digits part starts from any state with the
  // window count at zero, so it also covers a start of all zeros.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first && !DIGITS) assume (!rst_n);
    if (first && DIGITS) assume (u_pilot.count == 11'd0);
    assume (int'(residual) >= -RESIDUAL_LIMIT && int'(residual) < RESIDUAL_LIMIT);
  end

  // CYCLE AND BIT OF THE FIRST PILOT IN THE WINDOW
  logic [4:0] cycle;
  logic [6:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
      step <= '0;
    end else if (window_open && u_pilot.count != 11'd1799) begin
      cycle <= (step == 7'(PERIOD - 1)) ? cycle + 5'd1 : cycle;
      step <= (step == 7'(PERIOD - 1)) ? 7'd0 : step + 7'd1;
    end else begin
      cycle <= '0;
      step <= '0;
    end
  end

  // CORRELATOR 0 STATE
  logic [27:0]        sum_bits;
  logic [27:0]        carry_bits;
  logic signed [27:0] total;
  logic signed [31:0] bound;

  assign sum_bits = u_pilot.sum_bits[0];
  assign carry_bits = u_pilot.carry_bits[0];
  assign total = sum_bits + carry_bits;
  assign bound = 32'(RESIDUAL_LIMIT) * (32'(PERIOD_SUM) * 32'(cycle) + 32'(MAGNITUDE_SUM[step]));

  // Digits of the carry-save pair, sum bit plus carry bit, 0 to 2
  function automatic logic [1:0] digit(input int position);
    return 2'(sum_bits[position]) + 2'(carry_bits[position]);
  endfunction

  // BOUND ON THE CORRELATION
  // The window position sets the reference, and the sum is bounded by the residual limit times
  // the reference magnitudes so far, so never beyond WINDOW_BOUND.
  always_comb begin
    if (!DIGITS) begin
      window_position: assert (step < 7'(PERIOD) && cycle < 5'd20
                               && u_pilot.count == 11'(PERIOD) * 11'(cycle) + 11'(step));
      window_phase: assert (u_pilot.phase[0] == PHASE[step]);
      window_reference: assert (u_pilot.reference_value[0] == REFERENCE[step]);
      if (u_pilot.count != 11'd0) begin
        correlation_bound: assert (32'(total) <= bound && 32'(total) >= -bound);
        window_bound: assert (32'(total) <= WINDOW_BOUND && 32'(total) >= -WINDOW_BOUND);
      end
    end
  end

  // DIGITS OF THE CARRY-SAVE FORM
  // Within WINDOW_BOUND the top digits follow four rules that exclude the mutant's case. With
  // full-scale residuals the bound doubles and the rules no longer hold. Mutant 21 clears bit
  // 27 of mixed_carry only when bit 26 of early_sum and early_carry are both set (bit 26 of
  // row 3 is always clear).
  always_comb begin
    if (DIGITS) begin
      if (u_pilot.count != 11'd0) begin
        assume (32'(total) <= WINDOW_BOUND && 32'(total) >= -WINDOW_BOUND);
        top_digit: assert (digit(27) != 2'd0);
        top_one: assert (digit(27) != 2'd1 || digit(26) != 2'd0);
        top_two: assert (digit(27) != 2'd2 || digit(25) == 2'd0);
        for (int position = 24; position <= 27; position++) begin
          assert (digit(position) != 2'd2 || digit(position - 1) == 2'd0);
        end
      end
      carry_bit_clear: assert (!(u_pilot.g_correlator[0].early_sum[26] && u_pilot.g_correlator[0].early_carry[26]));
    end
  end

endmodule
