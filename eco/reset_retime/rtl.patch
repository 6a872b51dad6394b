--- a/rtl/gansu_rdc.sv
+++ b/rtl/gansu_rdc.sv
@@ -152,6 +152,8 @@
   );
 
   // CONTROL REGISTERS IN USE
+  // The smp control registers as the channel reads them, through retiming flops
+  // on the smp domain's own reset.
   logic [7:0] smp_control;
   logic [7:0] loop_gain;
   logic [7:0] adapt_step;
@@ -296,7 +298,6 @@
 
   // SYNC-BLOCK BUFFER
   logic         buffer_gate_request;
-  logic         smp_reg_gate_request;
   logic [7:0]   sram_csb0;
   logic         sram_web0;
   logic [8:0]   sram_addr0;
@@ -316,7 +317,7 @@
   logic [7:0]   erased_slots;
   logic         reading;
 
-  assign write_gate_enable = buffer_gate_request | smp_reg_gate_request;
+  assign write_gate_enable = buffer_gate_request;
 
   rdc_buffer_write u_buffer_write (
     .clk_write        (clk_write),
@@ -348,15 +349,15 @@
   );
 
   // READ-SIDE CLOCK GATE
-  // The reader and the sys control register run only while a track is read or a
-  // ring write to SYS_CONTROL lands. The synchronizers, the reset synchronizers, the
-  // status handshake's source and the macros' read data capture stay on clk_sys.
+  // The reader runs only while a track is read or one is pending with reading
+  // enabled. The synchronizers, the reset synchronizers, the reader's retiming
+  // flops, the sys control register, the status handshake's source and the
+  // macros' read data capture stay on clk_sys.
   logic reader_active;
-  logic sys_reg_gate_request;
   logic read_gate_enable;
   logic clk_sys_read;
 
-  assign read_gate_enable = reader_active | sys_reg_gate_request;
+  assign read_gate_enable = reader_active;
 
   rdc_clock_gate u_gate_read (
     .clk         (clk_sys),
@@ -434,22 +435,19 @@
     .reg_write            (reg_write),
     .reg_read_data        (reg_read_data),
     .clk_smp              (clk_smp),
-    .clk_smp_write        (clk_write),
+    .smp_rst_n            (smp_rst_n),
     .smp_ring_rst_n       (smp_ring_rst_n),
-    .smp_reg_gate_request (smp_reg_gate_request),
-    .smp_control          (smp_control),
-    .loop_gain            (loop_gain),
-    .adapt_step           (adapt_step),
-    .pilot_shift          (pilot_shift),
+    .smp_control_retimed  (smp_control),
+    .loop_gain_retimed    (loop_gain),
+    .adapt_step_retimed   (adapt_step),
+    .pilot_shift_retimed  (pilot_shift),
     .smp_status           ({5'd0, signal_lost, in_block, window_open}),
     .blocks_stored        (blocks_stored),
     .overrun_count        (overrun_count),
     .lost_tracks          (lost_tracks),
     .bad_id_count         (bad_id_count),
     .clk_sys              (clk_sys),
-    .clk_sys_read         (clk_sys_read),
     .sys_ring_rst_n       (sys_ring_rst_n),
-    .sys_reg_gate_request (sys_reg_gate_request),
     .sys_control          (sys_control),
     .tracks_read          (tracks_read),
     .erased_slots         (erased_slots),
--- a/rtl/rdc_buffer_read.sv
+++ b/rtl/rdc_buffer_read.sv
@@ -82,23 +82,52 @@
   logic             m_valid;
   logic             c_valid;
 
-  assign request   = toggle_sync ^ toggle_seen;
-  assign start     = state == IDLE && request && read_enable && hand_ready && pending == 3'd0;
+  // RESET-DOMAIN RETIMING
+  // toggle_sync, toggle_seen and position are on the hand-off reset, which the smp
+  // reset pin clears between clk edges, and read_enable comes from the sys control
+  // register, which the ring reset pin sets between clk edges. The control below is
+  // on this domain's own reset, so it reads them only through these flops, which
+  // have a whole cycle to settle. They run on the free clock, since the gate's
+  // enable reads two of them. Each costs one cycle: a track starts, and a read
+  // track completes, one clk_sys cycle later than the raw terms would allow.
+  // position_zero_retimed takes the hand-off reset as data, so that the reader
+  // never completes or counts a track whose hand-off end has been cleared.
+  logic request_retimed;
+  logic read_enable_retimed;
+  logic position_zero_retimed;
+
+  assign request = toggle_sync ^ toggle_seen;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      request_retimed       <= 1'b0;
+      read_enable_retimed   <= 1'b0;
+      position_zero_retimed <= 1'b0;
+    end else begin
+      request_retimed       <= request;
+      read_enable_retimed   <= read_enable;
+      position_zero_retimed <= position == 8'd0 && hand_rst_n;
+    end
+  end
+
+  assign start     = state == IDLE && request_retimed && read_enable_retimed && hand_ready
+                   && pending == 3'd0;
   assign abandon   = (state == STREAM || state == FINISH) && !hand_ready;
   assign block_end = issue_word == 5'(WORDS - 1);
   assign hand_back = state == FINISH && last_accepted && position == 8'hFF;
-  assign complete  = state == FINISH && last_accepted && position == 8'd0;
+  assign complete  = state == FINISH && last_accepted && position_zero_retimed;
   assign reading   = state != IDLE;
 
   // GATE REQUEST
   // Every register on clk_read changes only while this is high, or under reset. A
   // pending request opens the gate only while reading is enabled, as start needs it to:
-  // while the firmware holds read_enable low a held track keeps the gate closed. A ring
-  // write to SYS_CONTROL opens the gate for the edge that loads read_enable, so the
-  // next edge sees the qualified request. hand_ready is not needed, since the hand-off
-  // reset clears toggle_sync and toggle_seen together.
+  // while the firmware holds read_enable low a held track keeps the gate closed. Both
+  // terms are the retimed copies, which change only at clk edges or under this
+  // domain's own reset, so no other reset can move the gate's enable between edges.
+  // hand_ready is not needed, since the hand-off reset clears toggle_sync and
+  // toggle_seen together.
   assign active = state != IDLE || i_valid || m_valid || c_valid || fifo_count != 3'd0
-                || sb_valid || (request && read_enable);
+                || sb_valid || (request_retimed && read_enable_retimed);
 
   // Count everything already committed to the FIFO so that a stall on
   // sb_ready never finds a word with nowhere to go.
--- a/rtl/rdc_buffer_write.sv
+++ b/rtl/rdc_buffer_write.sv
@@ -85,6 +85,7 @@
   logic        held_busy;                // held copy owned by the reader
   logic        ack_seen;
   logic        ack_arrival;
+  logic        held_free;                // the reader can take a new track
   logic        slot_in_range;
   logic        id_pass;
   logic        overrun;
@@ -96,10 +97,37 @@
   logic        block_bad_id;
   logic        block_overrun;
 
+  // RESET-DOMAIN RETIMING
+  // ack_sync, ack_seen, held_busy and the reader position synchronizer are on the
+  // hand-off reset, which the sys reset pin clears between clk_smp edges. The
+  // admission, the lost-track count and the gate request below are on this
+  // domain's own reset, so they read the hand-off only through these flops on
+  // the free clock. The write side sees the reader position and the
+  // acknowledgement one clk_smp cycle later than the synchronizers give them, and
+  // counts a lost track one cycle after its track end.
+  logic       ack_arrival_retimed;
+  logic       held_busy_retimed;         // held copy owned, and no acknowledgement arriving
+  logic [7:0] reader_position_retimed;
+  logic       track_lost_retimed;
+
+  always_ff @(posedge clk_free or negedge rst_n) begin
+    if (!rst_n) begin
+      ack_arrival_retimed     <= 1'b0;
+      held_busy_retimed       <= 1'b0;
+      reader_position_retimed <= 8'd0;
+      track_lost_retimed      <= 1'b0;
+    end else begin
+      ack_arrival_retimed     <= ack_arrival;
+      held_busy_retimed       <= held_busy & ~ack_arrival;
+      reader_position_retimed <= reader_position;
+      track_lost_retimed      <= track_move & ~held_free;
+    end
+  end
+
   assign ack_arrival   = ack_sync ^ ack_seen;
   assign slot_in_range = slot < 8'(SLOTS);
   assign id_pass       = id_ok & slot_in_range;
-  assign overrun       = held_busy & ~ack_arrival & (reader_position <= slot);
+  assign overrun       = held_busy_retimed & (reader_position_retimed <= slot);
 
   always_ff @(posedge clk_write or negedge rst_n) begin
     if (!rst_n) begin
@@ -176,7 +204,6 @@
   assign block_complete = done_pending & (words_stored == 5'(WORDS));
 
   // VALID MAP
-  logic             held_free;
   logic [SLOTS-1:0] slot_select;
   logic [SLOTS-1:0] valid_map;
   logic [SLOTS-1:0] valid_map_next;
@@ -280,7 +307,7 @@
       if (start_pending && block_bad_id && bad_id_count != 8'hFF) begin
         bad_id_count <= bad_id_count + 8'd1;
       end
-      if (track_move && !held_free && lost_tracks != 8'hFF) begin
+      if (track_lost_retimed && lost_tracks != 8'hFF) begin
         lost_tracks <= lost_tracks + 8'd1;
       end
     end
@@ -288,7 +315,10 @@
 
   // GATE REQUEST
   // Every event that changes a register above opens the gate for the edge
-  // that acts on it, since the region sees no other edges.
+  // that acts on it, since the region sees no other edges. An arriving
+  // acknowledgement opens it through its retimed copy, so the held copy is
+  // released one cycle later, and the lost-track count is taken a cycle after
+  // the track end.
   assign gate_request = block_start
                       | word_ready
                       | block_done
@@ -298,6 +328,7 @@
                       | write_pending
                       | done_pending
                       | track_pending
-                      | ack_arrival;
+                      | ack_arrival_retimed
+                      | track_lost_retimed;
 
 endmodule
--- a/rtl/rdc_registers.sv
+++ b/rtl/rdc_registers.sv
@@ -14,13 +14,12 @@
   output logic [7:0] reg_read_data,
 
   input  logic       clk_smp,
-  input  logic       clk_smp_write,
+  input  logic       smp_rst_n,
   input  logic       smp_ring_rst_n,
-  output logic       smp_reg_gate_request,
-  output logic [7:0] smp_control,
-  output logic [7:0] loop_gain,
-  output logic [7:0] adapt_step,
-  output logic [7:0] pilot_shift,
+  output logic [7:0] smp_control_retimed,
+  output logic [7:0] loop_gain_retimed,
+  output logic [7:0] adapt_step_retimed,
+  output logic [7:0] pilot_shift_retimed,
   input  logic [7:0] smp_status,
   input  logic [7:0] blocks_stored,
   input  logic [7:0] overrun_count,
@@ -28,9 +27,7 @@
   input  logic [7:0] bad_id_count,
 
   input  logic       clk_sys,
-  input  logic       clk_sys_read,
   input  logic       sys_ring_rst_n,
-  output logic       sys_reg_gate_request,
   output logic [7:0] sys_control,
   input  logic [7:0] tracks_read,
   input  logic [7:0] erased_slots,
@@ -101,11 +98,6 @@
     .dst_data  (smp_payload)
   );
 
-  // The smp registers sit behind the buffer-write gate. smp_load is high in
-  // the cycle before the edge that loads them, which is when that gate's
-  // enable must be high.
-  assign smp_reg_gate_request = smp_load;
-
   // SYS WRITE QUEUE
   logic sys_accept;
   logic sys_busy;
@@ -148,11 +140,22 @@
 
   assign status_clear = status_write ? reg_write_data[5:0] : 6'd0;
 
+  // status_set reads the smp and sys ends of the write queues and the joined
+  // networks themselves, which a reset of the smp or sys domain clears between
+  // clk_ring edges, while RING_STATUS is cleared by the ring reset alone. The
+  // flags therefore take status_set through a retiming flop on the ring's own
+  // reset, and a flag is set one ring cycle after its event. A write that the
+  // queue drops at a domain's reset is flagged from the same sample of the
+  // joined network that dropped it, so it is still both dropped and flagged.
+  logic [5:0] status_set_retimed;
+
   always_ff @(posedge clk_ring or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
-      ring_status <= 6'd0;
+      status_set_retimed <= 6'd0;
+      ring_status        <= 6'd0;
     end else begin
-      ring_status <= (ring_status & ~status_clear) | status_set;
+      status_set_retimed <= status_set;
+      ring_status        <= (ring_status & ~status_clear) | status_set_retimed;
     end
   end
 
@@ -192,14 +195,18 @@
   end
 
   // SMP CONTROL REGISTERS
-  // clk_smp_write runs for the edge that ends each smp_load cycle. The
-  // payload is held by the ring side until the acknowledgement, which leaves
-  // at that same edge. A ring reset clears both ends of the handshake with
-  // these registers, so no write of the ring's reset payload can follow.
+  // The registers load at the edge that ends each smp_load cycle. The payload is
+  // held by the ring side until the acknowledgement, which leaves at that same
+  // edge. A ring reset clears both ends of the handshake with these registers,
+  // so no write of the ring's reset payload can follow. They run on the free
+  // clk_smp: behind the buffer-write gate the load would need smp_load in that
+  // gate's enable, and smp_load is cleared by the ring reset between edges.
   logic [1:0] smp_control_bits;
+  logic [7:0] loop_gain;
+  logic [7:0] adapt_step;
   logic [4:0] pilot_shift_bits;
 
-  always_ff @(posedge clk_smp_write or negedge smp_ring_rst_n) begin
+  always_ff @(posedge clk_smp or negedge smp_ring_rst_n) begin
     if (!smp_ring_rst_n) begin
       smp_control_bits <= SMP_CONTROL_RESET;
       loop_gain        <= LOOP_GAIN_RESET;
@@ -215,17 +222,38 @@
     end
   end
 
-  assign smp_control = {6'd0, smp_control_bits};
-  assign pilot_shift = {3'd0, pilot_shift_bits};
+  // The channel reads these registers, which a ring reset clears between clk_smp
+  // edges, only through retiming flops on the smp domain's own reset. A
+  // ring-written value reaches the channel one clk_smp cycle after it loads,
+  // and a ring reset alone one cycle after it clears the registers.
+  logic [1:0] smp_control_bits_retimed;
+  logic [4:0] pilot_shift_bits_retimed;
+
+  always_ff @(posedge clk_smp or negedge smp_rst_n) begin
+    if (!smp_rst_n) begin
+      smp_control_bits_retimed <= SMP_CONTROL_RESET;
+      loop_gain_retimed        <= LOOP_GAIN_RESET;
+      adapt_step_retimed       <= ADAPT_STEP_RESET;
+      pilot_shift_bits_retimed <= PILOT_SHIFT_RESET[4:0];
+    end else begin
+      smp_control_bits_retimed <= smp_control_bits;
+      loop_gain_retimed        <= loop_gain;
+      adapt_step_retimed       <= adapt_step;
+      pilot_shift_bits_retimed <= pilot_shift_bits;
+    end
+  end
+
+  assign smp_control_retimed = {6'd0, smp_control_bits_retimed};
+  assign pilot_shift_retimed = {3'd0, pilot_shift_bits_retimed};
 
   // SYS CONTROL REGISTER
-  // The register sits behind the read-side gate, whose enable takes sys_load for
-  // the edge that loads it.
+  // The register runs on the free clk_sys: behind the read-side gate its load
+  // would need sys_load in that gate's enable, and sys_load is cleared by the
+  // ring reset between edges. The reader reads it through a retiming flop of
+  // its own.
   logic sys_control_bit;
 
-  assign sys_reg_gate_request = sys_load;
-
-  always_ff @(posedge clk_sys_read or negedge sys_ring_rst_n) begin
+  always_ff @(posedge clk_sys or negedge sys_ring_rst_n) begin
     if (!sys_ring_rst_n) begin
       sys_control_bit <= SYS_CONTROL_RESET;
     end else if (sys_load) begin
