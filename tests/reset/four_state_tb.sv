// Four-state reset check: no control output unknown after each reset, with traffic.
`timescale 1ns / 1ps

module four_state_tb;

  localparam realtime SMP_PERIOD = 11.947;
  localparam realtime SYS_PERIOD = 18.518;
  localparam realtime RING_PERIOD = 50.0;
  localparam realtime RESET_PULSE = 400.0;    // above the 200 ns minimum
  localparam int ADC_DEPTH = 1 << 17;
  localparam int PRINT_LIMIT = 5;

  localparam logic [7:0] READ_IDENT = {2'b10, 6'h11};
  localparam logic [7:0] WRITE_NODE = {2'b01, 6'h11};
  localparam logic [7:0] OTHER_NODE = {2'b10, 6'h12};

  // CLOCKS
  // Started at different phases, since the three clocks are asynchronous.
  logic clk_smp = 1'b0;
  logic clk_sys = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    #1.3;
    forever #(SMP_PERIOD / 2) clk_smp = !clk_smp;
  end

  initial begin
    #4.1;
    forever #(SYS_PERIOD / 2) clk_sys = !clk_sys;
  end

  initial begin
    #7.9;
    forever #(RING_PERIOD / 2) clk_ring = !clk_ring;
  end

  // DESIGN
  logic        rst_smp_n = 1'b1;
  logic        rst_sys_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic [7:0]  adc_data = '0;
  logic        adc_gap = 1'b1;
  logic        sb_ready = 1'b1;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic [31:0] sb_data;
  logic [7:0]  sb_id;
  logic        sb_erasure;
  logic        sb_last;
  logic        sb_valid;
  logic [15:0] servo_track_error;
  logic        servo_error_valid;
  logic        servo_sync_mark;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [7:0]  scan_out;

  gansu_rdc dut (
    .clk_smp           (clk_smp),
    .rst_smp_n         (rst_smp_n),
    .clk_sys           (clk_sys),
    .rst_sys_n         (rst_sys_n),
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_n),
    .adc_data          (adc_data),
    .adc_gap           (adc_gap),
    .sb_data           (sb_data),
    .sb_id             (sb_id),
    .sb_erasure        (sb_erasure),
    .sb_last           (sb_last),
    .sb_valid          (sb_valid),
    .sb_ready          (sb_ready),
    .servo_track_error (servo_track_error),
    .servo_error_valid (servo_error_valid),
    .servo_sync_mark   (servo_sync_mark),
    .ring_in_data      (ring_in_data),
    .ring_in_frame     (ring_in_frame),
    .ring_out_data     (ring_out_data),
    .ring_out_frame    (ring_out_frame),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  // CHECKS
  // Control outputs must never be unknown once checking starts; data outputs
  // only while their valid is high.
  localparam int OUTPUTS = 10;
  localparam string OUTPUT_NAME [OUTPUTS] = '{"sb_valid", "sb_last", "sb_erasure", "sb_data", "sb_id",
                                              "servo_error_valid", "servo_sync_mark", "servo_track_error",
                                              "ring_out_frame", "scan_out"};
  localparam string RING_DATA_NAME = "ring_out_data";

  bit checking = 1'b0;
  int unknown [OUTPUTS + 1];
  int sys_valid_cycles;
  int servo_valid_cycles;
  int sync_marks;
  int ring_frame_cycles;
  string phase = "power-up";

  task automatic report_unknown(int index, string name, logic [31:0] value);
    unknown[index]++;
    if (unknown[index] <= PRINT_LIMIT) begin
      $display("%t: %s is %0b (%s)", $realtime, name, value, phase);
    end
  endtask

  always @(negedge clk_sys) begin
    if (checking) begin
      if ($isunknown(sb_valid)) report_unknown(0, "sb_valid", 32'(sb_valid));
      if ($isunknown(sb_last)) report_unknown(1, "sb_last", 32'(sb_last));
      if ($isunknown(sb_erasure)) report_unknown(2, "sb_erasure", 32'(sb_erasure));
      if (sb_valid === 1'b1) begin
        sys_valid_cycles++;
        if ($isunknown(sb_data)) report_unknown(3, "sb_data", sb_data);
        if ($isunknown(sb_id)) report_unknown(4, "sb_id", 32'(sb_id));
      end
    end
  end

  always @(negedge clk_smp) begin
    if (checking) begin
      if ($isunknown(servo_error_valid)) report_unknown(5, "servo_error_valid", 32'(servo_error_valid));
      if ($isunknown(servo_sync_mark)) report_unknown(6, "servo_sync_mark", 32'(servo_sync_mark));
      if ($isunknown(scan_out)) report_unknown(9, "scan_out", 32'(scan_out));
      if (servo_error_valid === 1'b1) begin
        servo_valid_cycles++;
        if ($isunknown(servo_track_error)) report_unknown(7, "servo_track_error", 32'(servo_track_error));
      end
      if (servo_sync_mark === 1'b1) sync_marks++;
    end
  end

  always @(negedge clk_ring) begin
    if (checking) begin
      if ($isunknown(ring_out_frame)) report_unknown(8, "ring_out_frame", 32'(ring_out_frame));
      if (ring_out_frame === 1'b1) begin
        ring_frame_cycles++;
        if ($isunknown(ring_out_data)) report_unknown(OUTPUTS, RING_DATA_NAME, 32'(ring_out_data));
      end
    end
  end

  // ADC STREAM
  // A short case from the model: tracks with head gaps, so the servo, the
  // buffer and the stream all run.
  string case_dir = "tests/cases";
  string case_name = "stalls";
  logic [8:0] samples [ADC_DEPTH];
  int sample_count;
  int sample_index = 0;
  bit streaming = 1'b0;

  initial begin
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    for (int index = 0; index < ADC_DEPTH; index++) begin
      samples[index] = 'x;
    end
    $readmemh({case_dir, "/", case_name, ".adc.hex"}, samples);
    sample_count = 0;
    while (sample_count < ADC_DEPTH && !$isunknown(samples[sample_count])) begin
      sample_count++;
    end
    if (sample_count == 0) begin
      $fatal(1, "FAIL four-state: no samples in %s/%s.adc.hex", case_dir, case_name);
    end
  end

  always @(negedge clk_smp) begin
    if (streaming && sample_index < sample_count) begin
      {adc_gap, adc_data} <= samples[sample_index];
      sample_index <= sample_index + 1;
    end
  end

  // STREAM READY
  // Random stalls on sb_ready, about one cycle in four.
  always @(negedge clk_sys) begin
    sb_ready <= ($urandom % 4) != 0;
  end

  // RING TRAFFIC
  // Reads of IDENT, writes of SYS_CONTROL that keep reading enabled, and
  // frames for another node, each followed by idle bytes.
  task automatic ring_byte(logic frame, logic [7:0] data);
    @(negedge clk_ring);
    ring_in_frame <= frame;
    ring_in_data <= data;
  endtask

  initial begin
    wait (streaming);
    forever begin
      ring_byte(1'b1, READ_IDENT);
      ring_byte(1'b1, 8'h00);
      ring_byte(1'b1, 8'h00);
      repeat (5) ring_byte(1'b0, 8'h00);
      ring_byte(1'b1, WRITE_NODE);
      ring_byte(1'b1, 8'h20);
      ring_byte(1'b1, 8'h01);
      repeat (5) ring_byte(1'b0, 8'h00);
      ring_byte(1'b1, OTHER_NODE);
      ring_byte(1'b1, 8'h31);
      ring_byte(1'b1, 8'h5A);
      ring_byte(1'b1, 8'hC3);
      repeat (4) ring_byte(1'b0, 8'h00);
    end
  end

  // RESETS
  // All three at power-up, then each alone in mid-traffic: clk_sys while the
  // stream runs, clk_smp inside a track, clk_ring inside a ring frame.
  task automatic pulse_reset(ref logic reset_n, input string name);
    phase = {name, " asserted"};
    reset_n = 1'b0;
    #(RESET_PULSE);
    reset_n = 1'b1;
    phase = {name, " released"};
    $display("%t: %s pulsed", $realtime, name);
  endtask

  int stream_at_reset;
  int marks_at_reset;
  int ring_at_reset;

  initial begin
    sys_valid_cycles = 0;
    servo_valid_cycles = 0;
    sync_marks = 0;
    ring_frame_cycles = 0;
    for (int index = 0; index <= OUTPUTS; index++) begin
      unknown[index] = 0;
    end

    #20;
    phase = "all resets asserted";
    rst_smp_n = 1'b0;
    rst_sys_n = 1'b0;
    rst_ring_n = 1'b0;
    #(RESET_PULSE);
    rst_ring_n = 1'b1;
    #(3 * SYS_PERIOD);
    rst_sys_n = 1'b1;
    #(5 * SMP_PERIOD);
    rst_smp_n = 1'b1;
    phase = "after power-up reset";
    checking = 1'b1;
    streaming = 1'b1;

    wait (sys_valid_cycles >= 500);
    pulse_reset(rst_sys_n, "rst_sys_n");
    stream_at_reset = sys_valid_cycles;

    wait (sample_index >= sample_count / 2);
    pulse_reset(rst_smp_n, "rst_smp_n");
    marks_at_reset = sync_marks;

    wait (ring_in_frame === 1'b1);
    @(negedge clk_ring);
    pulse_reset(rst_ring_n, "rst_ring_n");
    ring_at_reset = ring_frame_cycles;

    wait (sample_index >= sample_count);
    repeat (5000) @(posedge clk_sys);

    // RESULTS
    checking = 1'b0;
    finish_report();
  end

  task automatic finish_report();
    int failed = 0;
    for (int index = 0; index <= OUTPUTS; index++) begin
      string name = index < OUTPUTS ? OUTPUT_NAME[index] : RING_DATA_NAME;
      if (unknown[index] == 0) begin
        $display("PASS %s never unknown", name);
      end else begin
        $display("FAIL %s unknown in %0d samples", name, unknown[index]);
        failed++;
      end
    end

    // Without traffic after each reset the data checks above would prove little.
    $display("activity: %0d stream words, %0d servo errors, %0d sync marks, %0d ring frame bytes",
             sys_valid_cycles, servo_valid_cycles, sync_marks, ring_frame_cycles);
    $display("activity after its reset: %0d stream words, %0d sync marks, %0d ring frame bytes",
             sys_valid_cycles - stream_at_reset, sync_marks - marks_at_reset, ring_frame_cycles - ring_at_reset);
    if (servo_valid_cycles == 0 || sys_valid_cycles == stream_at_reset || sync_marks == marks_at_reset
        || ring_frame_cycles == ring_at_reset) begin
      $display("FAIL four-state: an output stayed idle after its reset, so its data went unchecked");
      failed++;
    end

    if (failed == 0) begin
      $display("PASS four-state reset check");
    end else begin
      $error("FAIL four-state reset check: %0d items", failed);
    end
    $finish;
  endtask

  // A hung run must not look like a pass.
  initial begin
    #(ADC_DEPTH * SMP_PERIOD + 200_000.0);
    $error("FAIL four-state reset check: time-out");
    $finish;
  end

endmodule
