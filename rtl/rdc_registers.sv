// Ring register map with shadows of the control registers and mirrors of the status of clk_smp and clk_sys.
module rdc_registers #(
  parameter logic [7:0] LOOP_GAIN_RESET   = 8'hA6,
  parameter logic [7:0] ADAPT_STEP_RESET  = 8'h78,
  parameter logic [7:0] PILOT_SHIFT_RESET = 8'h05
) (
  input  logic       clk_ring,
  input  logic       ring_rst_n,
  input  logic       ring_smp_rst_n,
  input  logic       ring_sys_rst_n,
  input  logic [7:0] reg_address,
  input  logic [7:0] reg_write_data,
  input  logic       reg_write,
  output logic [7:0] reg_read_data,

  input  logic       clk_smp,
  input  logic       clk_smp_write,
  input  logic       smp_ring_rst_n,
  output logic       smp_reg_gate_request,
  output logic [7:0] smp_control,
  output logic [7:0] loop_gain,
  output logic [7:0] adapt_step,
  output logic [7:0] pilot_shift,
  input  logic [7:0] smp_status,
  input  logic [7:0] blocks_stored,
  input  logic [7:0] overrun_count,
  input  logic [7:0] lost_tracks,
  input  logic [7:0] bad_id_count,

  input  logic       clk_sys,
  input  logic       sys_ring_rst_n,
  output logic [7:0] sys_control,
  input  logic [7:0] tracks_read,
  input  logic [7:0] sys_status
);

  // ADDRESS MAP
  localparam logic [7:0] ADDRESS_IDENT         = 8'h00;
  localparam logic [7:0] ADDRESS_RING_STATUS   = 8'h01;
  localparam logic [7:0] ADDRESS_SMP_CONTROL   = 8'h10;
  localparam logic [7:0] ADDRESS_LOOP_GAIN     = 8'h11;
  localparam logic [7:0] ADDRESS_ADAPT_STEP    = 8'h12;
  localparam logic [7:0] ADDRESS_PILOT_SHIFT   = 8'h13;
  localparam logic [7:0] ADDRESS_SYS_CONTROL   = 8'h20;
  localparam logic [7:0] ADDRESS_SMP_STATUS    = 8'h30;
  localparam logic [7:0] ADDRESS_BLOCKS_STORED = 8'h31;
  localparam logic [7:0] ADDRESS_OVERRUN_COUNT = 8'h32;
  localparam logic [7:0] ADDRESS_LOST_TRACKS   = 8'h33;
  localparam logic [7:0] ADDRESS_BAD_ID_COUNT  = 8'h34;
  localparam logic [7:0] ADDRESS_TRACKS_READ   = 8'h38;
  localparam logic [7:0] ADDRESS_SYS_STATUS    = 8'h39;

  localparam logic [7:0] IDENT             = 8'hA5;
  localparam logic [1:0] SMP_CONTROL_RESET = 2'b11;
  localparam logic       SYS_CONTROL_RESET = 1'b1;
  localparam int         LATE_CYCLES       = 16;

  // Register fields that are not listed in the map are not stored: they read
  // 0 and ignore writes.

  // RING-SIDE WRITE DECODE
  logic smp_write;
  logic sys_write;
  logic status_write;

  assign smp_write    = reg_write && reg_address[7:2] == ADDRESS_SMP_CONTROL[7:2];
  assign sys_write    = reg_write && reg_address == ADDRESS_SYS_CONTROL;
  assign status_write = reg_write && reg_address == ADDRESS_RING_STATUS;

  // SMP WRITE QUEUE
  // ring_smp_rst_n is low while the smp domain or the ring is in reset. The
  // node cannot write during a ring reset, so a write that sees it low finds
  // the smp domain in reset and is dropped. Either reset clears both ends of
  // the handshake, and a write still queued is lost with the shadow and the
  // register it was meant for.
  logic       smp_accept;
  logic       smp_busy;
  logic       smp_late;
  logic       smp_load;
  logic [9:0] smp_payload;

  assign smp_accept = smp_write & ring_smp_rst_n & ~smp_busy;

  rdc_handshake #(
    .WIDTH       (10),
    .LATE_CYCLES (LATE_CYCLES)
  ) u_smp_write (
    .src_clk   (clk_ring),
    .src_rst_n (ring_smp_rst_n),
    .src_send  (smp_accept),
    .src_data  ({reg_address[1:0], reg_write_data}),
    .src_busy  (smp_busy),
    .src_late  (smp_late),
    .dst_clk   (clk_smp),
    .dst_rst_n (smp_ring_rst_n),
    .dst_load  (smp_load),
    .dst_data  (smp_payload)
  );

  // The smp registers sit behind the buffer-write gate. smp_load is high in
  // the cycle before the edge that loads them, which is when that gate's
  // enable must be high.
  assign smp_reg_gate_request = smp_load;

  // SYS WRITE QUEUE
  logic sys_accept;
  logic sys_busy;
  logic sys_late;
  logic sys_load;
  logic sys_payload;

  assign sys_accept = sys_write & ring_sys_rst_n & ~sys_busy;

  rdc_handshake #(
    .WIDTH       (1),
    .LATE_CYCLES (LATE_CYCLES)
  ) u_sys_write (
    .src_clk   (clk_ring),
    .src_rst_n (ring_sys_rst_n),
    .src_send  (sys_accept),
    .src_data  (reg_write_data[0]),
    .src_busy  (sys_busy),
    .src_late  (sys_late),
    .dst_clk   (clk_sys),
    .dst_rst_n (sys_ring_rst_n),
    .dst_load  (sys_load),
    .dst_data  (sys_payload)
  );

  // RING STATUS
  // A late acknowledgement sets its flag while the queue stays busy. The
  // write still lands when the acknowledgement arrives. A new event wins over
  // a clear in the same cycle.
  logic [5:0] ring_status;
  logic [5:0] status_set;
  logic [5:0] status_clear;

  assign status_set = {sys_late,
                       sys_write & ~ring_sys_rst_n,
                       sys_write & ring_sys_rst_n & sys_busy,
                       smp_late,
                       smp_write & ~ring_smp_rst_n,
                       smp_write & ring_smp_rst_n & smp_busy};

  assign status_clear = status_write ? reg_write_data[5:0] : 6'd0;

  always_ff @(posedge clk_ring or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_status <= 6'd0;
    end else begin
      ring_status <= (ring_status & ~status_clear) | status_set;
    end
  end

  // SMP SHADOWS
  // Shadows reset with the ring or the smp domain, like the registers they
  // copy, so a read after either reset returns the value in use.
  logic [1:0] smp_control_shadow;
  logic [7:0] loop_gain_shadow;
  logic [7:0] adapt_step_shadow;
  logic [4:0] pilot_shift_shadow;

  always_ff @(posedge clk_ring or negedge ring_smp_rst_n) begin
    if (!ring_smp_rst_n) begin
      smp_control_shadow <= SMP_CONTROL_RESET;
      loop_gain_shadow   <= LOOP_GAIN_RESET;
      adapt_step_shadow  <= ADAPT_STEP_RESET;
      pilot_shift_shadow <= PILOT_SHIFT_RESET[4:0];
    end else if (smp_accept) begin
      case (reg_address[1:0])
        2'd0:    smp_control_shadow <= reg_write_data[1:0];
        2'd1:    loop_gain_shadow   <= reg_write_data;
        2'd2:    adapt_step_shadow  <= reg_write_data;
        default: pilot_shift_shadow <= reg_write_data[4:0];
      endcase
    end
  end

  // SYS SHADOW
  logic sys_control_shadow;

  always_ff @(posedge clk_ring or negedge ring_sys_rst_n) begin
    if (!ring_sys_rst_n) begin
      sys_control_shadow <= SYS_CONTROL_RESET;
    end else if (sys_accept) begin
      sys_control_shadow <= reg_write_data[0];
    end
  end

  // SMP CONTROL REGISTERS
  // clk_smp_write runs for the edge that ends each smp_load cycle. The
  // payload is held by the ring side until the acknowledgement, which leaves
  // at that same edge. A ring reset clears both ends of the handshake with
  // these registers, so no write of the ring's reset payload can follow.
  logic [1:0] smp_control_bits;
  logic [4:0] pilot_shift_bits;

  always_ff @(posedge clk_smp_write or negedge smp_ring_rst_n) begin
    if (!smp_ring_rst_n) begin
      smp_control_bits <= SMP_CONTROL_RESET;
      loop_gain        <= LOOP_GAIN_RESET;
      adapt_step       <= ADAPT_STEP_RESET;
      pilot_shift_bits <= PILOT_SHIFT_RESET[4:0];
    end else if (smp_load) begin
      case (smp_payload[9:8])
        2'd0:    smp_control_bits <= smp_payload[1:0];
        2'd1:    loop_gain        <= smp_payload[7:0];
        2'd2:    adapt_step       <= smp_payload[7:0];
        default: pilot_shift_bits <= smp_payload[4:0];
      endcase
    end
  end

  assign smp_control = {6'd0, smp_control_bits};
  assign pilot_shift = {3'd0, pilot_shift_bits};

  // SYS CONTROL REGISTER
  logic sys_control_bit;

  always_ff @(posedge clk_sys or negedge sys_ring_rst_n) begin
    if (!sys_ring_rst_n) begin
      sys_control_bit <= SYS_CONTROL_RESET;
    end else if (sys_load) begin
      sys_control_bit <= sys_payload;
    end
  end

  assign sys_control = {7'd0, sys_control_bit};

  // SMP STATUS MIRROR
  // The smp end sends a new sample as soon as the previous one is
  // acknowledged. A round takes four to six ring cycles, so a mirrored value
  // is at most about ten ring cycles old. While either end is in reset the
  // mirror reads 0.
  logic        smp_mirror_load;
  logic [34:0] smp_mirror_data;
  logic [34:0] smp_mirror;

  rdc_handshake #(
    .WIDTH (35)
  ) u_smp_status (
    .src_clk   (clk_smp),
    .src_rst_n (smp_ring_rst_n),
    .src_send  (1'b1),
    .src_data  ({smp_status[2:0], blocks_stored, overrun_count, lost_tracks, bad_id_count}),
    .src_busy  (),
    .src_late  (),
    .dst_clk   (clk_ring),
    .dst_rst_n (ring_smp_rst_n),
    .dst_load  (smp_mirror_load),
    .dst_data  (smp_mirror_data)
  );

  always_ff @(posedge clk_ring or negedge ring_smp_rst_n) begin
    if (!ring_smp_rst_n) begin
      smp_mirror <= 35'd0;
    end else if (smp_mirror_load) begin
      smp_mirror <= smp_mirror_data;
    end
  end

  // SYS STATUS MIRROR
  logic       sys_mirror_load;
  logic [8:0] sys_mirror_data;
  logic [8:0] sys_mirror;

  rdc_handshake #(
    .WIDTH (9)
  ) u_sys_status (
    .src_clk   (clk_sys),
    .src_rst_n (sys_ring_rst_n),
    .src_send  (1'b1),
    .src_data  ({sys_status[0], tracks_read}),
    .src_busy  (),
    .src_late  (),
    .dst_clk   (clk_ring),
    .dst_rst_n (ring_sys_rst_n),
    .dst_load  (sys_mirror_load),
    .dst_data  (sys_mirror_data)
  );

  always_ff @(posedge clk_ring or negedge ring_sys_rst_n) begin
    if (!ring_sys_rst_n) begin
      sys_mirror <= 9'd0;
    end else if (sys_mirror_load) begin
      sys_mirror <= sys_mirror_data;
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    case (reg_address)
      ADDRESS_IDENT:         reg_read_data = IDENT;
      ADDRESS_RING_STATUS:   reg_read_data = {2'd0, ring_status};
      ADDRESS_SMP_CONTROL:   reg_read_data = {6'd0, smp_control_shadow};
      ADDRESS_LOOP_GAIN:     reg_read_data = loop_gain_shadow;
      ADDRESS_ADAPT_STEP:    reg_read_data = adapt_step_shadow;
      ADDRESS_PILOT_SHIFT:   reg_read_data = {3'd0, pilot_shift_shadow};
      ADDRESS_SYS_CONTROL:   reg_read_data = {7'd0, sys_control_shadow};
      ADDRESS_SMP_STATUS:    reg_read_data = {5'd0, smp_mirror[34:32]};
      ADDRESS_BLOCKS_STORED: reg_read_data = smp_mirror[31:24];
      ADDRESS_OVERRUN_COUNT: reg_read_data = smp_mirror[23:16];
      ADDRESS_LOST_TRACKS:   reg_read_data = smp_mirror[15:8];
      ADDRESS_BAD_ID_COUNT:  reg_read_data = smp_mirror[7:0];
      ADDRESS_TRACKS_READ:   reg_read_data = sys_mirror[7:0];
      ADDRESS_SYS_STATUS:    reg_read_data = {7'd0, sys_mirror[8]};
      default:               reg_read_data = 8'd0;
    endcase
  end

endmodule
