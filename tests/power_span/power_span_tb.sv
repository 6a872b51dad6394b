`timescale 1ns/1ps

// The gate bench's read_disabled run with a layout's netlist beside it, dumped over part of the held span.
module power_span_tb;

  gate_bench bench ();

  // NETLIST
  logic [31:0] layout_sb_data;
  logic [7:0]  layout_sb_id;
  logic        layout_sb_erasure;
  logic        layout_sb_last;
  logic        layout_sb_valid;
  logic [15:0] layout_servo_track_error;
  logic        layout_servo_error_valid;
  logic        layout_servo_sync_mark;
  logic [7:0]  layout_ring_out_data;
  logic        layout_ring_out_frame;
  logic [7:0]  layout_scan_out;

  gansu_rdc_layout layout (
    .clk_smp           (bench.clk_smp),
    .rst_smp_n         (bench.rst_smp_n),
    .clk_sys           (bench.clk_sys),
    .rst_sys_n         (bench.rst_sys_n),
    .clk_ring          (bench.clk_ring),
    .rst_ring_n        (bench.rst_ring_n),
    .adc_data          (bench.adc_data),
    .adc_gap           (bench.adc_gap),
    .sb_data           (layout_sb_data),
    .sb_id             (layout_sb_id),
    .sb_erasure        (layout_sb_erasure),
    .sb_last           (layout_sb_last),
    .sb_valid          (layout_sb_valid),
    .sb_ready          (bench.sb_ready),
    .servo_track_error (layout_servo_track_error),
    .servo_error_valid (layout_servo_error_valid),
    .servo_sync_mark   (layout_servo_sync_mark),
    .ring_in_data      (bench.ring_in_data),
    .ring_in_frame     (bench.ring_in_frame),
    .ring_out_data     (layout_ring_out_data),
    .ring_out_frame    (layout_ring_out_frame),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (layout_scan_out)
  );

  // SETTINGS
  int    span_skip = 200;                // held cycles before the dump starts
  int    span_cycles = 10000;            // clk_sys cycles dumped
  string dump_file = "power_span.vcd";
  string read_gate = "";                 // open or closed over the span

  // NETLIST AGAINST THE RTL
  // The gated RTL copy runs the same stimulus, so the netlist's ports must follow it.
  int mismatches = 0;

  task automatic mismatch(input string what);
    mismatches++;
    if (mismatches <= 8)
      $display("MISMATCH at %0.1f ns: %s", $realtime, what);
  endtask

  always @(negedge bench.clk_sys)
    if (bench.comparing
        && {layout_sb_valid, layout_sb_id, layout_sb_erasure, layout_sb_last, layout_sb_data}
           !== {bench.gated_sb_valid, bench.gated_sb_id, bench.gated_sb_erasure, bench.gated_sb_last, bench.gated_sb_data})
      mismatch($sformatf("stream: netlist %b %02h %b %b %08h, RTL %b %02h %b %b %08h",
                         layout_sb_valid, layout_sb_id, layout_sb_erasure, layout_sb_last, layout_sb_data,
                         bench.gated_sb_valid, bench.gated_sb_id, bench.gated_sb_erasure, bench.gated_sb_last,
                         bench.gated_sb_data));

  always @(negedge bench.clk_smp)
    if (bench.comparing
        && {layout_servo_track_error, layout_servo_error_valid, layout_servo_sync_mark}
           !== {bench.gated_servo_track_error, bench.gated_servo_error_valid, bench.gated_servo_sync_mark})
      mismatch($sformatf("servo: netlist %04h %b %b, RTL %04h %b %b",
                         layout_servo_track_error, layout_servo_error_valid, layout_servo_sync_mark,
                         bench.gated_servo_track_error, bench.gated_servo_error_valid, bench.gated_servo_sync_mark));

  always @(negedge bench.clk_ring)
    if (bench.comparing
        && {layout_ring_out_frame, layout_ring_out_data} !== {bench.gated_ring_out_frame, bench.gated_ring_out_data})
      mismatch($sformatf("ring: netlist %b %02h, RTL %b %02h", layout_ring_out_frame, layout_ring_out_data,
                         bench.gated_ring_out_frame, bench.gated_ring_out_data));

  // READ GATES
  // The main read gate and its clones, as the netlist names them.
  localparam int READ_GATES = read_gates::COUNT;

  wire [READ_GATES-1:0] read_gate_clock;
  bit spanning = 1'b0;
  int read_gate_edges [READ_GATES];

  read_gate_clocks u_read_gate_clocks (.clocks(read_gate_clock));

  for (genvar gate = 0; gate < READ_GATES; gate++) begin : g_read_gate
    always @(posedge read_gate_clock[gate])
      if (spanning)
        read_gate_edges[gate]++;
  end

  // SPAN
  // bench.held_before is the bench's own held state: read_enable low, a track pending, the
  // reader idle and no SYS_CONTROL write under way. The dump starts span_skip cycles into it.
  // The bench sets the state on the falling clk_sys edge, so it is taken on the rising edge.
  int      held = 0;
  int      cycles = 0;
  int      valid_cycles = 0;
  int      rtl_edges_before = 0;
  bit      held_state = 1'b0;
  realtime start_time = -1.0;

  always @(posedge bench.clk_sys)
    held_state = bench.held_before;

  always @(negedge bench.clk_sys) begin
    if (spanning) begin
      cycles++;
      if (layout_sb_valid !== 1'b0)
        valid_cycles++;
      if (!held_state)
        finish_span($sformatf("the held state ended after %0d of %0d cycles", cycles, span_cycles));
      else if (cycles == span_cycles)
        finish_span("");
    end else if (!held_state) begin
      held = 0;
    end else begin
      held++;
      if (held == span_skip) begin
        $dumpfile(dump_file);
        $dumpvars(2, layout);
        spanning         = 1'b1;
        start_time       = $realtime;
        rtl_edges_before = bench.read_edges;
        $display("span read_disabled starts at %0.3f ns, %0d clk_sys cycles into the held state", start_time, held);
      end
    end
  end

  // VERDICT
  task automatic finish_span(input string problem);
    int  failures;
    int  rtl_edges;
    bit  gates_ok;
    rtl_edges = bench.read_edges - rtl_edges_before;
    failures = 0;
    $display("span read_disabled ends at %0.3f ns: %0d clk_sys cycles from %0.3f ns, %0.3f ns long",
             $realtime, cycles, start_time, $realtime - start_time);
    for (int gate = 0; gate < READ_GATES; gate++)
      $display("read gate %s GCLK: %0d rising edges in %0d clk_sys cycles", read_gates::NAMES[gate],
               read_gate_edges[gate], cycles);
    $display("read gate of the RTL: %0d rising edges in the span", rtl_edges);

    if (problem != "") begin
      $display("FAIL power span: %s", problem);
      failures++;
    end
    if (mismatches != 0) begin
      $display("FAIL power span: %0d port mismatches between the netlist and the RTL", mismatches);
      failures++;
    end
    if (valid_cycles != 0) begin
      $display("FAIL power span: sb_valid of the netlist high or unknown in %0d cycles of the span", valid_cycles);
      failures++;
    end
    gates_ok = 1'b1;
    for (int gate = 0; gate < READ_GATES; gate++)
      if (read_gate_edges[gate] != ((read_gate == "open") ? cycles : 0))
        gates_ok = 1'b0;
    if (read_gate != "open" && read_gate != "closed") begin
      $display("FAIL power span: +read_gate=%s, expected open or closed", read_gate);
      failures++;
    end else if (!gates_ok || rtl_edges != ((read_gate == "open") ? cycles : 0)) begin
      $display("FAIL power span: the read gates are not %s on every cycle of the span", read_gate);
      failures++;
    end
    $dumpflush;
    $display("%s power span", (failures == 0) ? "PASS" : "FAIL");
    $finish;
  endtask

  initial begin
    if ($value$plusargs("span_skip=%d", span_skip)) begin
    end
    if ($value$plusargs("span_cycles=%d", span_cycles)) begin
    end
    if ($value$plusargs("dump=%s", dump_file)) begin
    end
    if ($value$plusargs("read_gate=%s", read_gate)) begin
    end
  end

  // The bench ends the run itself when the span was never reached.
  final
    if (!spanning)
      $display("FAIL power span: the held state did not last %0d clk_sys cycles", span_skip);

endmodule
