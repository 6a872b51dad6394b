// Toggle request and acknowledge handshake that carries one held word between two clocks.
module rdc_handshake #(
  parameter int WIDTH       = 8,
  parameter int LATE_CYCLES = 0   // source cycles before src_late, 0 for none
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  output logic             src_late,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_load,
  output logic [WIDTH-1:0] dst_data
);

  // SOURCE
  logic             request;
  logic [WIDTH-1:0] held;
  logic             acknowledge;
  logic             acknowledge_seen;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request <= 1'b0;
      held    <= '0;
    end else if (src_send && !src_busy) begin
      request <= ~request;
      held    <= src_data;
    end
  end

  rdc_sync u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign src_busy = request ^ acknowledge_seen;

  a_held_stable: assert property (
    @(posedge src_clk) disable iff (src_rst_n !== 1'b1)
    request != acknowledge_seen |=> $stable(held)
  ) else $error("held word changed between its request toggle and the acknowledgement");

  // LATE ACKNOWLEDGEMENT
  // src_late is a single-cycle pulse in the first cycle after LATE_CYCLES
  // source edges in which the acknowledgement has still not been seen.
  if (LATE_CYCLES > 0) begin : g_late
    localparam int COUNT_BITS = $clog2(LATE_CYCLES + 2);
    localparam logic [COUNT_BITS-1:0] LATE_COUNT = COUNT_BITS'(LATE_CYCLES);

    logic [COUNT_BITS-1:0] wait_count;

    always_ff @(posedge src_clk or negedge src_rst_n) begin
      if (!src_rst_n) begin
        wait_count <= '0;
      end else if (!src_busy) begin
        wait_count <= '0;
      end else if (wait_count <= LATE_COUNT) begin
        wait_count <= wait_count + 1'b1;
      end
    end

    assign src_late = src_busy && wait_count == LATE_COUNT;
  end else begin : g_no_late
    assign src_late = 1'b0;
  end

  // DESTINATION
  logic request_seen;
  logic pending;

  rdc_sync u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign pending = request_seen ^ acknowledge;

  // dst_load is a register so that it can drive a clock gate enable directly.
  // The word is taken at the edge that ends the dst_load cycle, and the
  // acknowledgement toggles at that same edge.
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_load    <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      dst_load    <= pending & ~dst_load;
      acknowledge <= acknowledge ^ dst_load;
    end
  end

  // The source holds the word until the acknowledgement returns.
  assign dst_data = held;

endmodule
