// Interleaved two-state PR4 detector with register-exchange survivors.
module rdc_viterbi #(
  parameter int DEPTH = 24  // survivor bits per interleave
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic signed [9:0] y,
  output logic              bit_out,
  output logic              bit_valid
);

  localparam int FILL = 2 * DEPTH + 2;

  // BRANCH THRESHOLD
  // upper = 128 - y is the metric above which state plus is entered from
  // minus; lower = upper - 256 is the one below which minus is entered from plus.
  logic signed [10:0] upper;
  logic signed [10:0] lower;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper <= 11'sd128;
    end else begin
      upper <= 11'sd128 - {y[9], y};
    end
  end

  assign lower = upper - 11'sd256;

  // ADD-COMPARE-SELECT
  // The two interleaves take turns: the one updated at this edge becomes
  // "recent", and the one updated at the previous edge becomes "older" and
  // meets its next sample at the following edge.
  logic signed [10:0] metric_recent;  // PM_plus - PM_minus
  logic signed [10:0] metric_older;
  logic [DEPTH-1:0]   plus_recent;
  logic [DEPTH-1:0]   minus_recent;
  logic [DEPTH-2:0]   plus_older;    // the oldest bit has left by then
  logic [DEPTH-2:0]   minus_older;
  logic               from_minus;
  logic               from_plus;
  logic signed [10:0] metric_next;
  logic [DEPTH-1:0]   plus_next;
  logic [DEPTH-1:0]   minus_next;

  assign from_minus = metric_older > upper;
  assign from_plus = metric_older < lower;

  always_comb begin
    if (from_minus) begin
      metric_next = upper;
    end else if (from_plus) begin
      metric_next = lower;
    end else begin
      metric_next = metric_older;
    end
  end

  assign plus_next = from_minus ? {minus_older[DEPTH-2:0], 1'b1} : {plus_older[DEPTH-2:0], 1'b0};
  assign minus_next = from_plus ? {plus_older[DEPTH-2:0], 1'b1} : {minus_older[DEPTH-2:0], 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric_recent <= '0;
      metric_older <= '0;
      plus_recent <= '0;
      minus_recent <= '0;
      plus_older <= '0;
      minus_older <= '0;
    end else begin
      metric_recent <= metric_next;
      metric_older <= metric_recent;
      plus_recent <= plus_next;
      minus_recent <= minus_next;
      plus_older <= plus_recent[DEPTH-2:0];
      minus_older <= minus_recent[DEPTH-2:0];
    end
  end

  // OUTPUT FROM THE BETTER STATE
  localparam int FILL_WIDTH = $clog2(FILL + 1);

  logic [FILL_WIDTH-1:0] fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_out <= 1'b0;
      fill <= '0;
    end else begin
      bit_out <= metric_recent[10] ? plus_recent[DEPTH-1] : minus_recent[DEPTH-1];
      if (fill != FILL_WIDTH'(FILL)) begin
        fill <= fill + 1'b1;
      end
    end
  end

  assign bit_valid = (fill == FILL_WIDTH'(FILL));

endmodule
