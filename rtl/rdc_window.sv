// Read window from the head-gap flag, with a fixed drain before the front end stops.
module rdc_window (
  input  logic clk,
  input  logic rst_n,
  input  logic adc_gap,
  output logic window_open,
  output logic front_enable,
  output logic front_enable_next,
  output logic track_end
);

  localparam int DRAIN = 256;

  logic [7:0] drain_count;
  logic       drain_last;

  assign drain_last        = drain_count == 8'(DRAIN - 1);
  // The front end stops for at least the cycle after a track end, even when the
  // gap lasted exactly the drain, so that the next window acquires anew.
  assign track_end         = front_enable & ~window_open & drain_last;
  assign front_enable_next = (~adc_gap | window_open | front_enable) & ~track_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open  <= 1'b0;
      front_enable <= 1'b0;
      drain_count  <= '0;
    end else begin
      window_open  <= ~adc_gap;
      front_enable <= front_enable_next;
      if (window_open)
        drain_count <= '0;
      else if (front_enable)
        drain_count <= drain_count + 8'd1;
    end
  end

endmodule
