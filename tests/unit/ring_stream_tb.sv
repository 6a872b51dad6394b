`timescale 1ps / 1ps

// Plays a ring byte stream from the model into the ring port and compares the node output.
module ring_stream_tb;

  localparam int MAX_CYCLES = 65536;

  // CLOCKS
  logic clk_ring = 1'b0;
  logic clk_smp  = 1'b0;
  logic clk_sys  = 1'b0;

  always #25000 clk_ring = ~clk_ring;

  always begin
    #5973;
    clk_smp = 1'b1;
    #5974;
    clk_smp = 1'b0;
  end

  always #9259 clk_sys = ~clk_sys;

  // RESETS
  logic rst_n = 1'b1;
  logic smp_ring_rst_n;
  logic sys_ring_rst_n;
  logic ring_rst_n;
  logic ring_smp_rst_n;
  logic ring_sys_rst_n;

  rdc_reset_sync u_rst_smp_ring (.clk(clk_smp), .reset_in_n(rst_n), .test_mode(1'b0), .reset_out_n(smp_ring_rst_n));
  rdc_reset_sync u_rst_sys_ring (.clk(clk_sys), .reset_in_n(rst_n), .test_mode(1'b0), .reset_out_n(sys_ring_rst_n));
  rdc_reset_sync u_rst_ring (.clk(clk_ring), .reset_in_n(rst_n), .test_mode(1'b0), .reset_out_n(ring_rst_n));
  rdc_reset_sync u_rst_ring_smp (.clk(clk_ring), .reset_in_n(rst_n), .test_mode(1'b0), .reset_out_n(ring_smp_rst_n));
  rdc_reset_sync u_rst_ring_sys (.clk(clk_ring), .reset_in_n(rst_n), .test_mode(1'b0), .reset_out_n(ring_sys_rst_n));

  // BUFFER-WRITE GATE
  logic smp_reg_gate_request;
  logic gate_open = 1'b0;
  logic clk_smp_write;

  always @(negedge clk_smp) gate_open <= smp_reg_gate_request;

  assign clk_smp_write = clk_smp & gate_open;

  // DESIGN UNDER TEST
  logic [7:0] ring_in_data = 8'd0;
  logic       ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic       ring_out_frame;
  logic [7:0] reg_address;
  logic [7:0] reg_write_data;
  logic       reg_write;
  logic [7:0] reg_read_data;
  logic [7:0] smp_control;
  logic [7:0] loop_gain;
  logic [7:0] adapt_step;
  logic [7:0] pilot_shift;
  logic [7:0] sys_control;

  rdc_ring_node u_ring_node (
    .clk            (clk_ring),
    .rst_n          (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_write      (reg_write),
    .reg_read_data  (reg_read_data)
  );

  // Status inputs are the constants of the stream generator.
  rdc_registers u_registers (
    .clk_ring             (clk_ring),
    .ring_rst_n           (ring_rst_n),
    .ring_smp_rst_n       (ring_smp_rst_n),
    .ring_sys_rst_n       (ring_sys_rst_n),
    .reg_address          (reg_address),
    .reg_write_data       (reg_write_data),
    .reg_write            (reg_write),
    .reg_read_data        (reg_read_data),
    .clk_smp              (clk_smp),
    .clk_smp_write        (clk_smp_write),
    .smp_ring_rst_n       (smp_ring_rst_n),
    .smp_reg_gate_request (smp_reg_gate_request),
    .smp_control          (smp_control),
    .loop_gain            (loop_gain),
    .adapt_step           (adapt_step),
    .pilot_shift          (pilot_shift),
    .smp_status           (8'h05),
    .blocks_stored        (8'h2B),
    .overrun_count        (8'h03),
    .lost_tracks          (8'h01),
    .bad_id_count         (8'h0C),
    .clk_sys              (clk_sys),
    .sys_ring_rst_n       (sys_ring_rst_n),
    .sys_control          (sys_control),
    .tracks_read          (8'h17),
    .sys_status           (8'h01)
  );

  // STREAM
  logic [11:0] stream_in [MAX_CYCLES];
  logic [11:0] stream_out [MAX_CYCLES];

  initial begin
    string directory;
    int    cycles;
    int    errors;
    int    frames_out;

    if (!$value$plusargs("stream=%s", directory)) begin
      $fatal(1, "ring_stream_tb needs +stream=DIRECTORY");
    end
    for (int i = 0; i < MAX_CYCLES; i++) begin
      stream_in[i]  = 12'hFFF;
      stream_out[i] = 12'hFFF;
    end
    $readmemh({directory, "/stream_in.hex"}, stream_in);
    $readmemh({directory, "/stream_out.hex"}, stream_out);
    cycles = 0;
    while (cycles < MAX_CYCLES && stream_in[cycles] != 12'hFFF) cycles++;
    if (cycles == 0 || stream_out[cycles - 1] == 12'hFFF) begin
      $fatal(1, "ring_stream_tb: stream files missing or of unequal length");
    end

    // Reset
    repeat (3) @(posedge clk_ring);
    rst_n = 1'b0;
    repeat (5) @(posedge clk_ring);
    rst_n = 1'b1;
    repeat (20) @(posedge clk_ring);

    // Play and compare
    errors = 0;
    frames_out = 0;
    for (int i = 0; i <= cycles; i++) begin
      @(posedge clk_ring);
      #1000;
      if (i > 0) begin
        if ({3'd0, ring_out_frame, ring_out_data} !== stream_out[i - 1]) begin
          $display("ERROR cycle %0d: node output %h, model %h", i - 1, {ring_out_frame, ring_out_data}, stream_out[i - 1]);
          errors++;
        end
        frames_out += int'(ring_out_frame);
      end
      if (i < cycles) begin
        ring_in_frame = stream_in[i][8];
        ring_in_data  = stream_in[i][7:0];
      end else begin
        ring_in_frame = 1'b0;
        ring_in_data  = 8'd0;
      end
    end

    if (errors != 0) begin
      $fatal(1, "ring_stream_tb FAILED with %0d errors", errors);
    end
    $display("ring_stream_tb PASSED: %0d cycles, %0d frame bytes out", cycles, frames_out);
    $finish;
  end

endmodule
