// Pilot correlators on the residual and the servo tracking-error pipeline.
module rdc_pilot (
  input  logic              clk_bit,
  input  logic              clk_free,
  input  logic              rst_n,
  input  logic signed [9:0] residual,
  input  logic              window_open,
  input  logic              strobe_delayed,
  input  logic [4:0]        output_shift,
  input  logic              sync_mark,
  output logic [15:0]       servo_track_error,
  output logic              servo_error_valid,
  output logic              servo_sync_mark
);

  localparam logic [10:0] WINDOW_LAST = 11'd1799;
  localparam logic [5:0]  QUADRANT_STEPS = 6'd45;
  localparam logic [7:0]  SECOND_PHASE_F1 = 8'd2;   // quadrant 0, offset 2
  localparam logic [7:0]  SECOND_PHASE_F2 = 8'd3;
  localparam logic [7:0]  SINE_AT_START = 8'd0;
  localparam logic [7:0]  COSINE_AT_START = 8'd127;

  // round(127 * sin(2 * pi * j / 180)), j = 0..45
  localparam logic [6:0] QUARTER [0:45] = '{
    7'd0,   7'd4,   7'd9,   7'd13,  7'd18,  7'd22,  7'd26,  7'd31,
    7'd35,  7'd39,  7'd43,  7'd48,  7'd52,  7'd56,  7'd60,  7'd63,
    7'd67,  7'd71,  7'd75,  7'd78,  7'd82,  7'd85,  7'd88,  7'd91,
    7'd94,  7'd97,  7'd100, 7'd103, 7'd105, 7'd108, 7'd110, 7'd112,
    7'd114, 7'd116, 7'd118, 7'd119, 7'd121, 7'd122, 7'd123, 7'd124,
    7'd125, 7'd126, 7'd126, 7'd127, 7'd127, 7'd127
  };

  // Sum of the constants of the four Booth rows: each row's inverted sign
  // bit stands for -2^10 at its own weight, so -(2^10 + 2^12 + 2^14 + 2^16).
  localparam logic [27:0] ROW_OFFSET = 28'hFFEAC00;

  // Reference {sign, magnitude} at a phase given as quadrant and offset.
  function automatic logic [7:0] reference(input logic [1:0] quadrant, input logic [5:0] offset);
    logic [5:0] index;
    index = quadrant[0] ? QUADRANT_STEPS - offset : offset;
    // The offset stays below 45; the guard only keeps the table read in range.
    return {quadrant[1], (index > QUADRANT_STEPS) ? 7'd0 : QUARTER[index]};
  endfunction

  // Phase advanced by one bit.
  function automatic logic [7:0] advance(input logic [7:0] phase, input logic [1:0] step);
    logic [6:0] offset;
    logic [7:0] result;
    offset = {1'b0, phase[5:0]} + {5'd0, step};
    if (offset >= {1'b0, QUADRANT_STEPS}) begin
      result = {phase[7:6] + 2'd1, offset[5:0] - QUADRANT_STEPS};
    end else begin
      result = {phase[7:6], offset[5:0]};
    end
    return result;
  endfunction

  // Carry vector of a 3:2 compressor, modulo 2^28.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [27:0] carry_out(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    logic [26:0] majority;
    majority = (a[26:0] & b[26:0]) | (a[26:0] & c[26:0]) | (b[26:0] & c[26:0]);
    return {majority, 1'b0};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // WINDOW POSITION AND REFERENCES
  // phase holds {quadrant, offset} of the bit after the next one; reference
  // holds the tables' values for the next bit, so no table lies in the
  // multiply-accumulate path.
  logic [10:0] count;
  logic [7:0]  phase [2];
  logic [7:0]  reference_value [4];  // sin f1, cos f1, sin f2, cos f2
  logic        close_pending;
  logic        keep;

  assign keep = (count != 11'd0);

  always_ff @(posedge clk_bit or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      close_pending <= 1'b0;
      phase[0] <= SECOND_PHASE_F1;
      phase[1] <= SECOND_PHASE_F2;
      reference_value[0] <= SINE_AT_START;
      reference_value[1] <= COSINE_AT_START;
      reference_value[2] <= SINE_AT_START;
      reference_value[3] <= COSINE_AT_START;
    end else if (window_open) begin
      count <= (count == WINDOW_LAST) ? 11'd0 : count + 1'b1;
      close_pending <= (count == WINDOW_LAST);
      phase[0] <= advance(phase[0], 2'd2);
      phase[1] <= advance(phase[1], 2'd3);
      reference_value[0] <= reference(phase[0][7:6], phase[0][5:0]);
      reference_value[1] <= reference(phase[0][7:6] + 2'd1, phase[0][5:0]);
      reference_value[2] <= reference(phase[1][7:6], phase[1][5:0]);
      reference_value[3] <= reference(phase[1][7:6] + 2'd1, phase[1][5:0]);
    end else begin
      // Window cut: the next bit opens a new window at phase 0.
      count <= '0;
      close_pending <= 1'b0;
      phase[0] <= SECOND_PHASE_F1;
      phase[1] <= SECOND_PHASE_F2;
      reference_value[0] <= SINE_AT_START;
      reference_value[1] <= COSINE_AT_START;
      reference_value[2] <= SINE_AT_START;
      reference_value[3] <= COSINE_AT_START;
    end
  end

  // CORRELATORS
  // Each sum is kept in carry-save form (sum_bits + carry_bits, modulo 2^28)
  // so that a strobe edge costs the Booth select and three carry-save levels.
  // The carry-propagate add is left to the freeze stage on clk_free.
  logic [27:0] sum_bits [4];
  logic [27:0] carry_bits [4];

  for (genvar k = 0; k < 4; k++) begin : g_correlator
    logic [10:0] multiple_one;
    logic [10:0] multiple_two;
    logic [27:0] row [4];
    logic [27:0] corrections;
    logic [27:0] early_sum;
    logic [27:0] early_carry;
    logic [27:0] rows_sum;
    logic [27:0] rows_carry;
    logic [27:0] mixed_sum;
    logic [27:0] mixed_carry;
    logic [27:0] second_sum;
    logic [27:0] second_carry;
    logic [27:0] next_sum;
    logic [27:0] next_carry;
    logic [3:0]  negate;
    logic [8:0]  booth_bits;

    assign multiple_one = {residual[9], residual};
    assign multiple_two = {residual, 1'b0};
    assign booth_bits = {1'b0, reference_value[k][6:0], 1'b0};

    // Booth rows
    for (genvar i = 0; i < 4; i++) begin : g_row
      logic        one;
      logic        two;
      logic [10:0] selected;
      logic [10:0] signed_row;

      assign one = booth_bits[2*i+1] ^ booth_bits[2*i];
      assign two = booth_bits[2*i+2] ? ~(booth_bits[2*i+1] | booth_bits[2*i]) : (booth_bits[2*i+1] & booth_bits[2*i]);
      assign negate[i] = booth_bits[2*i+2] ^ reference_value[k][7];
      assign selected = one ? multiple_one : (two ? multiple_two : 11'd0);
      assign signed_row = selected ^ {11{negate[i]}};
      assign row[i] = {17'd0, ~signed_row[10], signed_row[9:0]} << (2 * i);
    end

    assign corrections = ROW_OFFSET | {21'd0, negate[3], 1'b0, negate[2], 1'b0, negate[1], 1'b0, negate[0]};

    // Carry-save tree
    assign early_sum = (sum_bits[k] & {28{keep}}) ^ (carry_bits[k] & {28{keep}}) ^ corrections;
    assign early_carry = carry_out(sum_bits[k] & {28{keep}}, carry_bits[k] & {28{keep}}, corrections);
    assign rows_sum = row[0] ^ row[1] ^ row[2];
    assign rows_carry = carry_out(row[0], row[1], row[2]);
    assign mixed_sum = early_sum ^ early_carry ^ row[3];
    assign mixed_carry = carry_out(early_sum, early_carry, row[3]);
    assign second_sum = rows_sum ^ rows_carry ^ mixed_sum;
    assign second_carry = carry_out(rows_sum, rows_carry, mixed_sum);
    assign next_sum = second_sum ^ second_carry ^ mixed_carry;
    assign next_carry = carry_out(second_sum, second_carry, mixed_carry);

    // Sums hold while the read window is closed.
    always_ff @(posedge clk_bit or negedge rst_n) begin
      if (!rst_n) begin
        sum_bits[k] <= '0;
        carry_bits[k] <= '0;
      end else if (window_open) begin
        sum_bits[k] <= next_sum;
        carry_bits[k] <= next_carry;
      end
    end
  end

  // FREEZE
  logic        window_close;
  logic        freeze_valid;
  logic [11:0] magnitude [4];

  assign window_close = close_pending & strobe_delayed;

  for (genvar k = 0; k < 4; k++) begin : g_freeze
    /* verilator lint_off UNUSEDSIGNAL */
    logic [27:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0] folded;

    // Ones' complement of a negative sum keeps the magnitude symmetric.
    assign total = sum_bits[k] + carry_bits[k];
    assign folded = total[26:11] ^ {16{total[27]}};

    always_ff @(posedge clk_free or negedge rst_n) begin
      if (!rst_n) begin
        magnitude[k] <= '0;
      end else if (window_close) begin
        magnitude[k] <= (folded[15:12] != 4'd0) ? 12'hFFF : folded[11:0];
      end
    end
  end

  // SQUARES
  logic [11:0] high_high [4];
  logic [11:0] high_low [4];
  logic [11:0] low_low [4];
  logic        square_valid;
  logic [24:0] power_f1;
  logic [24:0] power_f2;
  logic        power_valid;

  for (genvar k = 0; k < 4; k++) begin : g_square
    always_ff @(posedge clk_free or negedge rst_n) begin
      if (!rst_n) begin
        high_high[k] <= '0;
        high_low[k] <= '0;
        low_low[k] <= '0;
      end else begin
        high_high[k] <= magnitude[k][11:6] * magnitude[k][11:6];
        high_low[k] <= magnitude[k][11:6] * magnitude[k][5:0];
        low_low[k] <= magnitude[k][5:0] * magnitude[k][5:0];
      end
    end
  end

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      power_f1 <= '0;
      power_f2 <= '0;
    end else begin
      power_f1 <= {high_high[0], 12'd0} + {6'd0, high_low[0], 7'd0} + {13'd0, low_low[0]}
                + {high_high[1], 12'd0} + {6'd0, high_low[1], 7'd0} + {13'd0, low_low[1]};
      power_f2 <= {high_high[2], 12'd0} + {6'd0, high_low[2], 7'd0} + {13'd0, low_low[2]}
                + {high_high[3], 12'd0} + {6'd0, high_low[3], 7'd0} + {13'd0, low_low[3]};
    end
  end

  // DIFFERENCE, SCALE AND OUTPUT
  logic signed [25:0] difference;
  logic signed [25:0] shifted;
  logic               difference_valid;
  logic [15:0]        scaled_error;
  logic               scaled_valid;

  assign shifted = difference >>> output_shift;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
      scaled_error <= '0;
      servo_track_error <= '0;
    end else begin
      difference <= $signed({1'b0, power_f1}) - $signed({1'b0, power_f2});
      if (shifted > 26'sd32767) begin
        scaled_error <= 16'h7FFF;
      end else if (shifted < -26'sd32768) begin
        scaled_error <= 16'h8000;
      end else begin
        scaled_error <= shifted[15:0];
      end
      if (scaled_valid) begin
        servo_track_error <= scaled_error;
      end
    end
  end

  // STAGE VALIDS AND SYNC MARK
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      freeze_valid <= 1'b0;
      square_valid <= 1'b0;
      power_valid <= 1'b0;
      difference_valid <= 1'b0;
      scaled_valid <= 1'b0;
      servo_error_valid <= 1'b0;
      servo_sync_mark <= 1'b0;
    end else begin
      freeze_valid <= window_close;
      square_valid <= freeze_valid;
      power_valid <= square_valid;
      difference_valid <= power_valid;
      scaled_valid <= difference_valid;
      servo_error_valid <= scaled_valid;
      servo_sync_mark <= sync_mark;
    end
  end

endmodule
