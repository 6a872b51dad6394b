`timescale 1ns/1ps

// Counts the changes of one value that fall between its clock's rising edges while its own reset is high.
module rdc_edge_watch #(
  parameter string NAME   = "",
  parameter string CLOCK  = "",
  parameter string RESET  = "",
  parameter bit    SOURCE = 1'b0    // only counted, where a receiver fails its assertion
) (
  input logic       clk,
  input logic       own_rst_n,
  input logic       armed,
  input logic [7:0] value
);

  realtime edge_time = -1.0;
  int      changes = 0;
  int      misses = 0;

  always @(posedge clk)
    edge_time = $realtime;

  // The verdict waits 1 ps, so that an edge or an own reset that moves in the same time step is seen
  // whatever the order of events within it.
  always @(value) begin
    if (armed) begin
      automatic realtime changed_at = $realtime;
      automatic logic [7:0] new_value = value;
      changes++;
      fork
        begin
          #0.001;
          if (edge_time != changed_at && own_rst_n === 1'b1) begin
            misses++;
            if (SOURCE && misses <= 2)
              $display("SOURCE %s changed off the %s edges at %0.3f ns with %s high, to %02h", NAME, CLOCK,
                       changed_at, RESET, new_value);
          end
          if (!SOURCE && misses <= 4)
            a_receiver_edge: assert (edge_time == changed_at || own_rst_n !== 1'b1)
              else $error("RECEIVER %s changed off the %s edges at %0.3f ns with %s high, to %02h", NAME, CLOCK,
                          changed_at, RESET, new_value);
        end
      join_none
    end
  end

endmodule

// The receivers of the reset-domain crossings, by the names that each release gives them. The checker
// is bound into gansu_rdc, and every name below refers up into the bound instance.
module rdc_receiver_checker (
  input logic armed
);

`define RDC_WATCH(instance, name, clock, reset, signal, source) \
  rdc_edge_watch #(.NAME(name), .CLOCK(`"clock`"), .RESET(`"reset`"), .SOURCE(source)) instance ( \
    .clk       (gansu_rdc.clock), \
    .own_rst_n (gansu_rdc.reset), \
    .armed     (armed), \
    .value     (8'(signal)) \
  );

  // GATE ENABLES AND CONTROL REGISTERS IN USE
  `RDC_WATCH(w_read_gate_enable, "read_gate_enable", clk_sys, sys_rst_n, gansu_rdc.read_gate_enable, 1'b0)
  `RDC_WATCH(w_write_gate_enable, "write_gate_enable", clk_smp, smp_rst_n, gansu_rdc.write_gate_enable, 1'b0)
  `RDC_WATCH(w_smp_control, "smp_control", clk_smp, smp_rst_n, gansu_rdc.smp_control, 1'b0)
  `RDC_WATCH(w_loop_gain, "loop_gain", clk_smp, smp_rst_n, gansu_rdc.loop_gain, 1'b0)
  `RDC_WATCH(w_adapt_step, "adapt_step", clk_smp, smp_rst_n, gansu_rdc.adapt_step, 1'b0)
  `RDC_WATCH(w_pilot_shift, "pilot_shift", clk_smp, smp_rst_n, gansu_rdc.pilot_shift, 1'b0)

`ifdef RDC_RELEASE14
  // RELEASE 1.4: THE JOINED NETWORKS' TERMS AS THE RECEIVERS READ THEM
  `RDC_WATCH(w_request, "u_buffer_read.request", clk_sys, sys_rst_n, gansu_rdc.u_buffer_read.request, 1'b0)
  `RDC_WATCH(w_read_enable, "u_buffer_read.read_enable", clk_sys, sys_rst_n, gansu_rdc.u_buffer_read.read_enable, 1'b0)
  `RDC_WATCH(w_position, "u_buffer_read.position", clk_sys, sys_rst_n, gansu_rdc.u_buffer_read.position, 1'b0)
  `RDC_WATCH(w_ack_arrival, "u_buffer_write.ack_arrival", clk_smp, smp_rst_n, gansu_rdc.u_buffer_write.ack_arrival, 1'b0)
  `RDC_WATCH(w_held_busy, "u_buffer_write.held_busy", clk_smp, smp_rst_n, gansu_rdc.u_buffer_write.held_busy, 1'b0)
  `RDC_WATCH(w_reader_position, "u_buffer_write.reader_position", clk_smp, smp_rst_n, gansu_rdc.u_buffer_write.reader_position, 1'b0)
  `RDC_WATCH(w_status_set, "u_registers.status_set", clk_ring, ring_rst_n, gansu_rdc.u_registers.status_set, 1'b0)

  function automatic int receiver_misses();
    return w_read_gate_enable.misses + w_write_gate_enable.misses + w_smp_control.misses + w_loop_gain.misses
         + w_adapt_step.misses + w_pilot_shift.misses + w_request.misses + w_read_enable.misses + w_position.misses
         + w_ack_arrival.misses + w_held_busy.misses + w_reader_position.misses + w_status_set.misses;
  endfunction

  function automatic int receiver_changes();
    return w_read_gate_enable.changes + w_write_gate_enable.changes + w_smp_control.changes + w_loop_gain.changes
         + w_adapt_step.changes + w_pilot_shift.changes + w_request.changes + w_read_enable.changes
         + w_position.changes + w_ack_arrival.changes + w_held_busy.changes + w_reader_position.changes
         + w_status_set.changes;
  endfunction

  function automatic int source_misses();
    return 0;
  endfunction

  localparam int RECEIVERS = 13;
  localparam int SOURCES   = 0;
`else
  // RELEASE 1.5: THE RETIMING FLOPS
  `RDC_WATCH(w_request_retimed, "u_buffer_read.request_retimed", clk_sys, sys_rst_n, gansu_rdc.u_buffer_read.request_retimed, 1'b0)
  `RDC_WATCH(w_read_enable_retimed, "u_buffer_read.read_enable_retimed", clk_sys, sys_rst_n, gansu_rdc.u_buffer_read.read_enable_retimed, 1'b0)
  `RDC_WATCH(w_position_zero_retimed, "u_buffer_read.position_zero_retimed", clk_sys, sys_rst_n, gansu_rdc.u_buffer_read.position_zero_retimed, 1'b0)
  `RDC_WATCH(w_ack_arrival_retimed, "u_buffer_write.ack_arrival_retimed", clk_smp, smp_rst_n, gansu_rdc.u_buffer_write.ack_arrival_retimed, 1'b0)
  `RDC_WATCH(w_held_busy_retimed, "u_buffer_write.held_busy_retimed", clk_smp, smp_rst_n, gansu_rdc.u_buffer_write.held_busy_retimed, 1'b0)
  `RDC_WATCH(w_reader_position_retimed, "u_buffer_write.reader_position_retimed", clk_smp, smp_rst_n, gansu_rdc.u_buffer_write.reader_position_retimed, 1'b0)
  `RDC_WATCH(w_track_lost_retimed, "u_buffer_write.track_lost_retimed", clk_smp, smp_rst_n, gansu_rdc.u_buffer_write.track_lost_retimed, 1'b0)
  `RDC_WATCH(w_status_set_retimed, "u_registers.status_set_retimed", clk_ring, ring_rst_n, gansu_rdc.u_registers.status_set_retimed, 1'b0)

  // The terms that the flops sample. They may move off the edges, and the count shows that the
  // crossings were exercised.
  `RDC_WATCH(s_request, "u_buffer_read.request", clk_sys, sys_rst_n, gansu_rdc.u_buffer_read.request, 1'b1)
  `RDC_WATCH(s_read_enable, "u_buffer_read.read_enable", clk_sys, sys_rst_n, gansu_rdc.u_buffer_read.read_enable, 1'b1)
  `RDC_WATCH(s_position, "u_buffer_read.position", clk_sys, sys_rst_n, gansu_rdc.u_buffer_read.position, 1'b1)
  `RDC_WATCH(s_ack_arrival, "u_buffer_write.ack_arrival", clk_smp, smp_rst_n, gansu_rdc.u_buffer_write.ack_arrival, 1'b1)
  `RDC_WATCH(s_held_busy, "u_buffer_write.held_busy", clk_smp, smp_rst_n, gansu_rdc.u_buffer_write.held_busy, 1'b1)
  `RDC_WATCH(s_reader_position, "u_buffer_write.reader_position", clk_smp, smp_rst_n, gansu_rdc.u_buffer_write.reader_position, 1'b1)
  `RDC_WATCH(s_smp_control_bits, "u_registers.smp_control_bits", clk_smp, smp_rst_n, gansu_rdc.u_registers.smp_control_bits, 1'b1)
  `RDC_WATCH(s_loop_gain, "u_registers.loop_gain", clk_smp, smp_rst_n, gansu_rdc.u_registers.loop_gain, 1'b1)
  `RDC_WATCH(s_adapt_step, "u_registers.adapt_step", clk_smp, smp_rst_n, gansu_rdc.u_registers.adapt_step, 1'b1)
  `RDC_WATCH(s_pilot_shift_bits, "u_registers.pilot_shift_bits", clk_smp, smp_rst_n, gansu_rdc.u_registers.pilot_shift_bits, 1'b1)
  `RDC_WATCH(s_status_set, "u_registers.status_set", clk_ring, ring_rst_n, gansu_rdc.u_registers.status_set, 1'b1)

  function automatic int receiver_misses();
    return w_read_gate_enable.misses + w_write_gate_enable.misses + w_smp_control.misses + w_loop_gain.misses
         + w_adapt_step.misses + w_pilot_shift.misses + w_request_retimed.misses + w_read_enable_retimed.misses
         + w_position_zero_retimed.misses + w_ack_arrival_retimed.misses + w_held_busy_retimed.misses
         + w_reader_position_retimed.misses + w_track_lost_retimed.misses + w_status_set_retimed.misses;
  endfunction

  function automatic int receiver_changes();
    return w_read_gate_enable.changes + w_write_gate_enable.changes + w_smp_control.changes + w_loop_gain.changes
         + w_adapt_step.changes + w_pilot_shift.changes + w_request_retimed.changes + w_read_enable_retimed.changes
         + w_position_zero_retimed.changes + w_ack_arrival_retimed.changes + w_held_busy_retimed.changes
         + w_reader_position_retimed.changes + w_track_lost_retimed.changes + w_status_set_retimed.changes;
  endfunction

  function automatic int source_misses();
    return s_request.misses + s_read_enable.misses + s_position.misses + s_ack_arrival.misses + s_held_busy.misses
         + s_reader_position.misses + s_smp_control_bits.misses + s_loop_gain.misses + s_adapt_step.misses
         + s_pilot_shift_bits.misses + s_status_set.misses;
  endfunction

  localparam int RECEIVERS = 14;
  localparam int SOURCES   = 11;
`endif

`undef RDC_WATCH

endmodule
