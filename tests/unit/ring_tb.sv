`timescale 1ps / 1ps

// Unit testbench of the register ring port on its three clocks.
module ring_tb;

  localparam logic [5:0] NODE       = 6'h11;
  localparam logic [5:0] OTHER_NODE = 6'h12;
  localparam time        RING_CYCLE = 50000;

  // Reset values chosen by the units that use the registers
  logic [7:0] loop_gain_reset;
  logic [7:0] adapt_step_reset;
  logic [7:0] pilot_shift_reset;

  assign loop_gain_reset   = u_registers.LOOP_GAIN_RESET;
  assign adapt_step_reset  = u_registers.ADAPT_STEP_RESET;
  assign pilot_shift_reset = {3'd0, u_registers.PILOT_SHIFT_RESET[4:0]};

  // CLOCKS
  // clk_smp and clk_sys can be stopped low by the test.
  logic clk_ring = 1'b0;
  logic clk_smp  = 1'b0;
  logic clk_sys  = 1'b0;
  logic smp_running = 1'b1;
  logic sys_running = 1'b1;

  always #25000 clk_ring = ~clk_ring;

  always begin
    #5973;
    clk_smp = smp_running;
    #5974;
    clk_smp = 1'b0;
  end

  always begin
    #9259;
    clk_sys = sys_running;
    #9259;
    clk_sys = 1'b0;
  end

  // RESETS
  logic rst_smp_n  = 1'b1;
  logic rst_sys_n  = 1'b1;
  logic rst_ring_n = 1'b1;
  logic smp_ring_rst_n;
  logic sys_ring_rst_n;
  logic ring_rst_n;
  logic ring_smp_rst_n;
  logic ring_sys_rst_n;

  rdc_reset_sync u_rst_smp_ring (
    .clk         (clk_smp),
    .reset_in_n  (rst_smp_n & rst_ring_n),
    .test_mode   (1'b0),
    .reset_out_n (smp_ring_rst_n)
  );

  rdc_reset_sync u_rst_sys_ring (
    .clk         (clk_sys),
    .reset_in_n  (rst_sys_n & rst_ring_n),
    .test_mode   (1'b0),
    .reset_out_n (sys_ring_rst_n)
  );

  rdc_reset_sync u_rst_ring (
    .clk         (clk_ring),
    .reset_in_n  (rst_ring_n),
    .test_mode   (1'b0),
    .reset_out_n (ring_rst_n)
  );

  rdc_reset_sync u_rst_ring_smp (
    .clk         (clk_ring),
    .reset_in_n  (rst_ring_n & rst_smp_n),
    .test_mode   (1'b0),
    .reset_out_n (ring_smp_rst_n)
  );

  rdc_reset_sync u_rst_ring_sys (
    .clk         (clk_ring),
    .reset_in_n  (rst_ring_n & rst_sys_n),
    .test_mode   (1'b0),
    .reset_out_n (ring_sys_rst_n)
  );

  // BUFFER-WRITE GATE
  // Behaviour of the latch gate: edge N+1 passes when the enable is high in
  // the cycle after edge N. The buffer never asks for the clock here.
  logic smp_reg_gate_request;
  logic gate_open = 1'b0;
  logic clk_smp_write;

  always @(negedge clk_smp) gate_open <= smp_reg_gate_request;

  assign clk_smp_write = clk_smp & gate_open;

  // STATUS SOURCES
  // Each domain steps a counter at an odd rate, and every status field is a
  // different function of it, so the age of a read value can be judged.
  int         smp_count = 0;
  int         sys_count = 0;
  int         smp_divider = 0;
  int         sys_divider = 0;
  time        smp_count_end [int];
  time        sys_count_end [int];
  logic [7:0] smp_status;
  logic [7:0] blocks_stored;
  logic [7:0] overrun_count;
  logic [7:0] lost_tracks;
  logic [7:0] bad_id_count;
  logic [7:0] tracks_read;
  logic [7:0] sys_status;

  function automatic logic [7:0] smp_field(input logic [7:0] address, input int count);
    logic [7:0] low;
    low = count[7:0];
    case (address)
      8'h30:   return {5'd0, low[2:0]};
      8'h31:   return low;
      8'h32:   return low ^ 8'h5A;
      8'h33:   return low + 8'h40;
      8'h34:   return ~low;
      default: return 8'd0;
    endcase
  endfunction

  function automatic logic [7:0] sys_field(input logic [7:0] address, input int count);
    logic [7:0] low;
    low = count[7:0];
    case (address)
      8'h38:   return low;
      8'h39:   return {7'd0, low[0]};
      default: return 8'd0;
    endcase
  endfunction

  always @(posedge clk_smp) begin
    if (smp_divider == 36) begin
      smp_divider = 0;
      smp_count_end[smp_count] = $time;
      smp_count = smp_count + 1;
    end else begin
      smp_divider = smp_divider + 1;
    end
  end

  always @(posedge clk_sys) begin
    if (sys_divider == 22) begin
      sys_divider = 0;
      sys_count_end[sys_count] = $time;
      sys_count = sys_count + 1;
    end else begin
      sys_divider = sys_divider + 1;
    end
  end

  assign smp_status    = smp_field(8'h30, smp_count);
  assign blocks_stored = smp_field(8'h31, smp_count);
  assign overrun_count = smp_field(8'h32, smp_count);
  assign lost_tracks   = smp_field(8'h33, smp_count);
  assign bad_id_count  = smp_field(8'h34, smp_count);
  assign tracks_read   = sys_field(8'h38, sys_count);
  assign sys_status    = sys_field(8'h39, sys_count);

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
    .smp_status           (smp_status),
    .blocks_stored        (blocks_stored),
    .overrun_count        (overrun_count),
    .lost_tracks          (lost_tracks),
    .bad_id_count         (bad_id_count),
    .clk_sys              (clk_sys),
    .sys_ring_rst_n       (sys_ring_rst_n),
    .sys_control          (sys_control),
    .tracks_read          (tracks_read),
    .sys_status           (sys_status)
  );

  // ERRORS
  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR %0t ns: %s", $time / 1000, message);
    errors = errors + 1;
  endtask

  // RING DRIVER
  // Bytes change 1 ns after a clk_ring edge, as from an upstream register.
  // read_mark flags the data byte of a read addressed to this node.
  logic read_mark = 1'b0;

  task automatic send_byte(input logic frame, input logic [7:0] data, input logic mark = 1'b0);
    @(posedge clk_ring);
    #1000;
    ring_in_frame = frame;
    ring_in_data  = data;
    read_mark     = mark;
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      send_byte(1'b0, 8'h00);
    end
  endtask

  task automatic send_write(input logic [7:0] address, input logic [7:0] data, input logic [5:0] node = NODE);
    send_byte(1'b1, {2'b01, node});
    send_byte(1'b1, address);
    send_byte(1'b1, data);
    send_byte(1'b0, 8'h00);
  endtask

  // RING MONITOR
  // Every output byte must be the input byte of the cycle before, except the
  // data byte of a read for this node. While the node is in reset, and after
  // it until the frame flag has been seen low, the outputs must be 0.
  logic       monitor_aligned = 1'b0;
  int         read_count = 0;
  logic [7:0] read_value;
  time        read_time;
  int         frames_out = 0;

  always @(posedge clk_ring) begin
    logic       sampled_frame;
    logic [7:0] sampled_data;
    logic       sampled_mark;
    logic       sampled_reset_n;
    logic       was_aligned;
    time        edge_time;

    sampled_frame   = ring_in_frame;
    sampled_data    = ring_in_data;
    sampled_mark    = read_mark;
    sampled_reset_n = ring_rst_n;
    was_aligned     = monitor_aligned;
    edge_time       = $time;
    #2000;

    if (!sampled_reset_n || !ring_rst_n) begin
      monitor_aligned = 1'b0;
      if (ring_out_frame !== 1'b0 || ring_out_data !== 8'd0) begin
        fail($sformatf("output %b/%h during ring reset", ring_out_frame, ring_out_data));
      end
    end else begin
      if (!sampled_frame) begin
        monitor_aligned = 1'b1;
      end
      if (!was_aligned) begin
        if (ring_out_frame !== 1'b0 || ring_out_data !== 8'd0) begin
          fail($sformatf("output %b/%h before the frame flag was seen low", ring_out_frame, ring_out_data));
        end
      end else begin
        if (ring_out_frame !== sampled_frame) begin
          fail($sformatf("frame flag out %b, expected %b", ring_out_frame, sampled_frame));
        end
        if (sampled_mark) begin
          read_value = ring_out_data;
          read_time  = edge_time;
          read_count = read_count + 1;
        end else if (ring_out_data !== sampled_data) begin
          fail($sformatf("data out %h, expected %h", ring_out_data, sampled_data));
        end
      end
    end

    if (ring_out_frame === 1'b1) begin
      frames_out = frames_out + 1;
    end
  end

  // REGISTER ACCESS
  task automatic ring_read(input logic [7:0] address, output logic [7:0] value, output time at);
    int count_before;
    count_before = read_count;
    send_byte(1'b1, {2'b10, NODE});
    send_byte(1'b1, address);
    send_byte(1'b1, 8'h5C, 1'b1);
    send_byte(1'b0, 8'h00);
    wait (read_count != count_before);
    value = read_value;
    at    = read_time;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [7:0] expected, input string what);
    logic [7:0] value;
    time        at;
    ring_read(address, value, at);
    if (value !== expected) begin
      fail($sformatf("%s: read %h from %h, expected %h", what, value, address, expected));
    end
  endtask

  task automatic clear_status();
    send_write(8'h01, 8'h3F);
  endtask

  // EXPECTED CONTROL VALUES
  logic [7:0] expected_smp_control;
  logic [7:0] expected_loop_gain;
  logic [7:0] expected_adapt_step;
  logic [7:0] expected_pilot_shift;
  logic [7:0] expected_sys_control;

  task automatic expect_reset_values();
    expected_smp_control = 8'h03;
    expected_loop_gain   = loop_gain_reset;
    expected_adapt_step  = adapt_step_reset;
    expected_pilot_shift = pilot_shift_reset;
    expected_sys_control = 8'h01;
  endtask

  task automatic check_home(input string what);
    if (smp_control !== expected_smp_control) fail($sformatf("%s: smp_control %h, expected %h", what, smp_control, expected_smp_control));
    if (loop_gain !== expected_loop_gain) fail($sformatf("%s: loop_gain %h, expected %h", what, loop_gain, expected_loop_gain));
    if (adapt_step !== expected_adapt_step) fail($sformatf("%s: adapt_step %h, expected %h", what, adapt_step, expected_adapt_step));
    if (pilot_shift !== expected_pilot_shift) fail($sformatf("%s: pilot_shift %h, expected %h", what, pilot_shift, expected_pilot_shift));
    if (sys_control !== expected_sys_control) fail($sformatf("%s: sys_control %h, expected %h", what, sys_control, expected_sys_control));
  endtask

  task automatic check_shadows(input string what);
    expect_read(8'h10, expected_smp_control, what);
    expect_read(8'h11, expected_loop_gain, what);
    expect_read(8'h12, expected_adapt_step, what);
    expect_read(8'h13, expected_pilot_shift, what);
    expect_read(8'h20, expected_sys_control, what);
  endtask

  task automatic check_settled(input string what);
    idle(12);
    check_home(what);
    check_shadows(what);
  endtask

  // HOME REGISTER WATCH
  // While frozen, no control register in the smp or sys domain may change.
  logic home_frozen = 1'b0;

  always @(smp_control or loop_gain or adapt_step or pilot_shift or sys_control) begin
    if (home_frozen) begin
      fail($sformatf("control register changed to %h %h %h %h %h while no write was sent",
                     smp_control, loop_gain, adapt_step, pilot_shift, sys_control));
    end
  end

  // STATUS AGE
  // A status read must return a value that its source held at some time in
  // the 16 ring cycles before the node took it.
  task automatic check_status_age(input logic [7:0] address);
    logic [7:0] value;
    time        at;
    int         count;
    bit         found;
    bit         smp_field_address;
    ring_read(address, value, at);
    smp_field_address = address < 8'h38;
    count = smp_field_address ? smp_count : sys_count;
    found = 1'b0;
    while (count >= 0 && !found) begin
      if (count != (smp_field_address ? smp_count : sys_count)) begin
        time ended;
        ended = smp_field_address ? smp_count_end[count] : sys_count_end[count];
        if (ended < at - 16 * RING_CYCLE) break;
      end
      if ((smp_field_address ? smp_field(address, count) : sys_field(address, count)) == value) begin
        found = 1'b1;
      end
      count = count - 1;
    end
    if (!found) begin
      fail($sformatf("status %h read %h, not held by its source in the last 16 ring cycles", address, value));
    end
  endtask

  // WRITE IN THE FIRST CYCLE AFTER A DOMAIN RESET
  // Releases the reset so that reg_write is high in the first ring cycle in
  // which the ring end of that domain is out of reset.
  task automatic write_at_release(input bit smp_domain, input logic [7:0] address, input logic [7:0] data);
    send_byte(1'b1, {2'b01, NODE});
    send_byte(1'b1, address);
    if (smp_domain) rst_smp_n = 1'b1;
    else rst_sys_n = 1'b1;
    send_byte(1'b1, data);
    if ((smp_domain ? ring_smp_rst_n : ring_sys_rst_n) !== 1'b0) begin
      fail("domain left reset too early for the write");
    end
    send_byte(1'b0, 8'h00);
    #1000;
    if (reg_write !== 1'b1 || (smp_domain ? ring_smp_rst_n : ring_sys_rst_n) !== 1'b1) begin
      fail("write did not meet the first cycle after the reset");
    end
  endtask

  // TESTS
  initial begin
    logic [7:0] value;
    time        at;
    int         frames_before;

    expect_reset_values();

    // Power-up reset
    // The resets start high for a few cycles, so that every reset net falls.
    // A two-state simulator starts all nets at 0 and would not reset the
    // flops behind a stopped gate otherwise.
    idle(3);
    rst_smp_n  = 1'b0;
    rst_sys_n  = 1'b0;
    rst_ring_n = 1'b0;
    idle(6);
    rst_smp_n  = 1'b1;
    rst_sys_n  = 1'b1;
    rst_ring_n = 1'b1;
    idle(6);

    // Reset values and fixed registers
    check_home("after reset");
    check_shadows("after reset");
    expect_read(8'h00, 8'hA5, "IDENT");
    expect_read(8'h01, 8'h00, "RING_STATUS after reset");
    expect_read(8'h02, 8'h00, "unlisted 02");
    expect_read(8'h14, 8'h00, "unlisted 14");
    expect_read(8'h21, 8'h00, "unlisted 21");
    expect_read(8'h35, 8'h00, "unlisted 35");
    expect_read(8'hFF, 8'h00, "unlisted FF");

    // Write then read in the next frame
    send_write(8'h11, 8'h3C);
    expect_read(8'h11, 8'h3C, "LOOP_GAIN in the next frame");
    send_write(8'h10, 8'h01);
    expect_read(8'h10, 8'h01, "SMP_CONTROL in the next frame");
    send_write(8'h12, 8'hC5);
    expect_read(8'h12, 8'hC5, "ADAPT_STEP in the next frame");
    send_write(8'h13, 8'h0B);
    expect_read(8'h13, 8'h0B, "PILOT_SHIFT in the next frame");
    send_write(8'h20, 8'h00);
    expect_read(8'h20, 8'h00, "SYS_CONTROL in the next frame");
    expected_loop_gain   = 8'h3C;
    expected_smp_control = 8'h01;
    expected_adapt_step  = 8'hC5;
    expected_pilot_shift = 8'h0B;
    expected_sys_control = 8'h00;
    check_settled("writes landed");
    expect_read(8'h01, 8'h00, "RING_STATUS after spaced writes");

    // Fields outside the map are not stored
    send_write(8'h10, 8'hFE);
    send_write(8'h13, 8'hFF);
    send_write(8'h20, 8'hFF);
    expected_smp_control = 8'h02;
    expected_pilot_shift = 8'h1F;
    expected_sys_control = 8'h01;
    check_settled("unmapped bits");

    // Writes to read-only and unlisted addresses
    send_write(8'h00, 8'h00);
    send_write(8'h31, 8'h77);
    send_write(8'h02, 8'h77);
    send_write(8'h14, 8'h77);
    send_write(8'h21, 8'h00);
    expect_read(8'h00, 8'hA5, "IDENT after write");
    expect_read(8'h02, 8'h00, "unlisted 02 after write");
    check_settled("read-only writes");

    // Frames for other nodes and other commands
    send_write(8'h11, 8'h99, OTHER_NODE);
    send_byte(1'b1, {2'b10, OTHER_NODE});
    send_byte(1'b1, 8'h11);
    send_byte(1'b1, 8'h5C);
    send_byte(1'b0, 8'h00);
    send_byte(1'b1, {2'b00, NODE});
    send_byte(1'b1, 8'h11);
    send_byte(1'b1, 8'h99);
    send_byte(1'b0, 8'h00);
    send_byte(1'b1, {2'b11, NODE});
    send_byte(1'b1, 8'h11);
    send_byte(1'b1, 8'h99);
    send_byte(1'b0, 8'h00);
    check_settled("other nodes and commands");

    // Short frames are discarded
    send_byte(1'b1, {2'b01, NODE});
    send_byte(1'b0, 8'h00);
    send_byte(1'b1, {2'b01, NODE});
    send_byte(1'b1, 8'h11);
    send_byte(1'b0, 8'h99);
    send_byte(1'b1, {2'b10, NODE});
    send_byte(1'b1, 8'h11);
    send_byte(1'b0, 8'h00);
    check_settled("short frames");

    // Long frames act on their first three bytes
    send_byte(1'b1, {2'b01, NODE});
    send_byte(1'b1, 8'h11);
    send_byte(1'b1, 8'h47);
    send_byte(1'b1, {2'b01, NODE});
    send_byte(1'b1, 8'h12);
    send_byte(1'b1, 8'h00);
    send_byte(1'b0, 8'h00);
    expected_loop_gain = 8'h47;
    frames_before = read_count;
    send_byte(1'b1, {2'b10, NODE});
    send_byte(1'b1, 8'h11);
    send_byte(1'b1, 8'h5C, 1'b1);
    send_byte(1'b1, 8'hE7);
    send_byte(1'b1, 8'h5C);
    send_byte(1'b0, 8'h00);
    if (read_count != frames_before + 1 || read_value !== 8'h47) begin
      fail($sformatf("long read frame returned %h", read_value));
    end
    check_settled("long frames");

    // Back-to-back writes to one domain
    // Without metastability the queue is free again within four ring cycles
    // while both clocks run, so here a write in the next frame must land.
    for (int i = 0; i < 12; i++) begin
      send_write(8'h11, 8'(8'h60 + i));
      send_write(8'h11, 8'(8'hA0 + i));
      send_write(8'h20, 8'(i & 1));
      send_write(8'h20, 8'(~i & 1));
      idle(i % 5);
    end
    expected_loop_gain   = 8'hAB;
    expected_sys_control = 8'h00;
    expect_read(8'h01, 8'h00, "RING_STATUS after back-to-back writes");
    check_settled("back-to-back writes");

    // Queue busy while clk_sys is stopped
    @(posedge clk_sys);
    #3000;
    sys_running = 1'b0;
    send_write(8'h20, 8'h01);
    expect_read(8'h20, 8'h01, "SYS_CONTROL shadow with clk_sys stopped");
    send_write(8'h20, 8'h00);
    expect_read(8'h01, 8'h08, "RING_STATUS, second sys write dropped");
    idle(2);
    expect_read(8'h01, 8'h08, "RING_STATUS before the late limit");
    idle(8);
    expect_read(8'h01, 8'h28, "RING_STATUS, sys acknowledgement late");
    expect_read(8'h20, 8'h01, "SYS_CONTROL shadow keeps the first write");
    if (sys_control !== 8'h00) fail("sys_control changed with clk_sys stopped");
    send_write(8'h01, 8'h28);
    expect_read(8'h01, 8'h00, "RING_STATUS cleared while still waiting");
    idle(30);
    send_write(8'h20, 8'h00);
    expect_read(8'h01, 8'h08, "RING_STATUS, queue still busy");
    sys_running = 1'b1;
    idle(8);
    expected_sys_control = 8'h01;
    check_settled("late sys write landed");
    send_write(8'h20, 8'h00);
    expected_sys_control = 8'h00;
    check_settled("sys write after restart");
    expect_read(8'h01, 8'h08, "RING_STATUS before clear");
    send_write(8'h01, 8'h01);
    expect_read(8'h01, 8'h08, "RING_STATUS, clear of another bit");
    send_write(8'h01, 8'h08);
    expect_read(8'h01, 8'h00, "RING_STATUS cleared");

    // Queue busy while clk_smp is stopped
    smp_running = 1'b0;
    send_write(8'h12, 8'h5D);
    send_write(8'h12, 8'h6E);
    idle(11);
    expect_read(8'h01, 8'h05, "RING_STATUS, smp write dropped and late");
    expect_read(8'h12, 8'h5D, "ADAPT_STEP shadow keeps the first write");
    smp_running = 1'b1;
    expected_adapt_step = 8'h5D;
    check_settled("late smp write landed");
    clear_status();
    expect_read(8'h01, 8'h00, "RING_STATUS cleared");

    // Ring reset after an odd number of writes
    // Both ends of each handshake must be cleared, so the smp and sys ends
    // may never apply a write after the reset. The first reset starts the
    // count of writes from zero.
    rst_ring_n = 1'b0;
    idle(5);
    rst_ring_n = 1'b1;
    idle(4);
    expect_reset_values();
    send_write(8'h11, 8'h21);
    idle(5);
    send_write(8'h11, 8'h22);
    idle(5);
    send_write(8'h11, 8'h23);
    send_write(8'h20, 8'h01);
    idle(10);
    expected_loop_gain   = 8'h23;
    expected_sys_control = 8'h01;
    check_home("three writes landed");
    rst_ring_n = 1'b0;
    idle(5);
    expect_reset_values();
    check_home("during ring reset");
    home_frozen = 1'b1;
    rst_ring_n = 1'b1;
    idle(60);
    home_frozen = 1'b0;
    check_settled("after ring reset");
    expect_read(8'h01, 8'h00, "RING_STATUS after ring reset");

    // Ring reset with clocks stopped after an odd number of writes
    // The smp and sys ends see the reset only through their own reset
    // synchronizers, which release when their clocks return.
    send_write(8'h11, 8'h24);
    idle(5);
    send_write(8'h20, 8'h00);
    idle(10);
    expected_loop_gain   = 8'h24;
    expected_sys_control = 8'h00;
    check_home("writes landed before the clocks stop");
    smp_running = 1'b0;
    sys_running = 1'b0;
    idle(2);
    rst_ring_n = 1'b0;
    idle(5);
    rst_ring_n = 1'b1;
    idle(5);
    expect_reset_values();
    check_home("ring reset with clocks stopped");
    home_frozen = 1'b1;
    smp_running = 1'b1;
    sys_running = 1'b1;
    idle(40);
    home_frozen = 1'b0;
    check_settled("after ring reset with clocks stopped");

    // Ring reset with writes in flight
    // The reset is asserted at steps through the round trip of a write.
    for (int step = 0; step < 16; step++) begin
      if (step % 2 == 0) send_write(8'h12, 8'h71);
      else send_write(8'h20, 8'h00);
      #(50000 + 9000 * (step / 2));
      rst_ring_n = 1'b0;
      idle(5);
      home_frozen = 1'b1;
      rst_ring_n = 1'b1;
      idle(30);
      home_frozen = 1'b0;
      check_home("after ring reset in flight");
    end
    check_settled("after ring resets in flight");

    // Ring reset with the smp write waiting for a stopped clock
    smp_running = 1'b0;
    send_write(8'h11, 8'h31);
    send_write(8'h11, 8'h32);
    idle(2);
    rst_ring_n = 1'b0;
    idle(5);
    rst_ring_n = 1'b1;
    idle(4);
    home_frozen = 1'b1;
    smp_running = 1'b1;
    idle(60);
    home_frozen = 1'b0;
    check_settled("after ring reset with clk_smp stopped");
    expect_read(8'h01, 8'h00, "RING_STATUS after ring reset");

    // First frame after a ring reset is not decoded
    rst_ring_n = 1'b0;
    idle(5);
    rst_ring_n = 1'b1;
    home_frozen = 1'b1;
    frames_before = frames_out;
    wait (ring_rst_n === 1'b1);
    #1000;
    ring_in_frame = 1'b1;
    ring_in_data  = {2'b01, NODE};
    send_byte(1'b1, 8'h11);
    send_byte(1'b1, 8'h55);
    send_byte(1'b0, 8'h00);
    idle(20);
    home_frozen = 1'b0;
    if (frames_out != frames_before) fail("frame in the first cycle after ring reset was forwarded");
    check_settled("frame in the first cycle after ring reset");

    // Ring reset released in mid-frame
    // The tail of the cut frame is a complete write for this node.
    rst_ring_n = 1'b0;
    idle(3);
    home_frozen = 1'b1;
    frames_before = frames_out;
    send_byte(1'b1, 8'h00);
    send_byte(1'b1, 8'h00);
    rst_ring_n = 1'b1;
    send_byte(1'b1, 8'h00);
    send_byte(1'b1, 8'h00);
    send_byte(1'b1, {2'b01, NODE});
    send_byte(1'b1, 8'h11);
    send_byte(1'b1, 8'h66);
    send_byte(1'b1, 8'h00);
    if (ring_rst_n !== 1'b1) fail("ring reset not released inside the frame");
    send_byte(1'b0, 8'h00);
    idle(20);
    home_frozen = 1'b0;
    if (frames_out != frames_before) fail("tail of a cut frame was forwarded");
    check_settled("mid-frame release");
    send_write(8'h11, 8'h67);
    expected_loop_gain = 8'h67;
    check_settled("write after mid-frame release");

    // smp reset alone
    send_write(8'h10, 8'h00);
    send_write(8'h11, 8'h12);
    send_write(8'h12, 8'h34);
    send_write(8'h13, 8'h0E);
    send_write(8'h20, 8'h00);
    expected_smp_control = 8'h00;
    expected_loop_gain   = 8'h12;
    expected_adapt_step  = 8'h34;
    expected_pilot_shift = 8'h0E;
    expected_sys_control = 8'h00;
    check_settled("before smp reset");
    idle(3);
    rst_smp_n = 1'b0;
    idle(2);
    expected_smp_control = 8'h03;
    expected_loop_gain   = loop_gain_reset;
    expected_adapt_step  = adapt_step_reset;
    expected_pilot_shift = pilot_shift_reset;
    check_home("during smp reset");
    expect_read(8'h11, loop_gain_reset, "LOOP_GAIN during smp reset");
    expect_read(8'h31, 8'h00, "BLOCKS_STORED during smp reset");
    expect_read(8'h20, 8'h00, "SYS_CONTROL during smp reset");
    send_write(8'h11, 8'h44);
    expect_read(8'h01, 8'h02, "RING_STATUS, smp write in reset");
    idle(1);
    write_at_release(1'b1, 8'h11, 8'h45);
    expected_loop_gain = 8'h45;
    check_settled("after smp reset");
    expect_read(8'h01, 8'h02, "RING_STATUS after smp reset");
    clear_status();
    rst_smp_n = 1'b0;
    idle(5);
    rst_smp_n = 1'b1;
    idle(2);
    expected_loop_gain = loop_gain_reset;
    check_settled("read after second smp reset");

    // sys reset alone
    send_write(8'h11, 8'h46);
    expected_loop_gain = 8'h46;
    check_settled("before sys reset");
    rst_sys_n = 1'b0;
    idle(2);
    expected_sys_control = 8'h01;
    check_home("during sys reset");
    expect_read(8'h20, 8'h01, "SYS_CONTROL during sys reset");
    expect_read(8'h38, 8'h00, "TRACKS_READ during sys reset");
    send_write(8'h20, 8'h00);
    expect_read(8'h01, 8'h10, "RING_STATUS, sys write in reset");
    idle(1);
    write_at_release(1'b0, 8'h20, 8'h00);
    expected_sys_control = 8'h00;
    check_settled("after sys reset");
    rst_sys_n = 1'b0;
    idle(5);
    rst_sys_n = 1'b1;
    idle(2);
    expected_sys_control = 8'h01;
    check_settled("read after second sys reset");
    expect_read(8'h01, 8'h10, "RING_STATUS after sys reset");
    clear_status();

    // Status mirrors
    idle(10);
    for (int i = 0; i < 80; i++) begin
      case (i % 7)
        0:       check_status_age(8'h30);
        1:       check_status_age(8'h31);
        2:       check_status_age(8'h32);
        3:       check_status_age(8'h33);
        4:       check_status_age(8'h34);
        5:       check_status_age(8'h38);
        default: check_status_age(8'h39);
      endcase
      idle(i % 3);
    end

    idle(4);
    if (errors != 0) begin
      $fatal(1, "ring_tb FAILED with %0d errors", errors);
    end
    $display("ring_tb PASSED");
    $finish;
  end

  // WATCHDOG
  initial begin
    #5ms;
    $fatal(1, "ring_tb timed out");
  end

endmodule
