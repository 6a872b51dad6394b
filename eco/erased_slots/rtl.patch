--- a/rtl/gansu_rdc.sv
+++ b/rtl/gansu_rdc.sv
@@ -313,6 +313,7 @@
   logic [7:0]   lost_tracks;
   logic [7:0]   bad_id_count;
   logic [7:0]   tracks_read;
+  logic [7:0]   erased_slots;
   logic         reading;
 
   assign write_gate_enable = buffer_gate_request | smp_reg_gate_request;
@@ -379,6 +380,7 @@
     .sb_valid     (sb_valid),
     .sb_ready     (sb_ready),
     .tracks_read  (tracks_read),
+    .erased_slots (erased_slots),
     .reading      (reading)
   );
 
@@ -427,6 +429,7 @@
     .sys_ring_rst_n       (sys_ring_rst_n),
     .sys_control          (sys_control),
     .tracks_read          (tracks_read),
+    .erased_slots         (erased_slots),
     .sys_status           ({7'd0, reading})
   );
 
--- a/rtl/rdc_buffer_read.sv
+++ b/rtl/rdc_buffer_read.sv
@@ -22,6 +22,7 @@
   input  logic         sb_ready,
 
   output logic [7:0]   tracks_read,
+  output logic [7:0]   erased_slots,
   output logic         reading
 );
 
@@ -142,6 +143,29 @@
       end
     end
   end
+
+  // ERASED SLOT COUNT
+  // Slots are counted as they are issued in STREAM, which for a track streamed
+  // in full is the count sent with sb_erasure high. An erased word of an
+  // abandoned track can still wait at the port when the next track starts, and
+  // a count taken at the port would give it to that track.
+  logic [7:0] erased_count;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      erased_count <= 8'd0;
+      erased_slots <= 8'd0;
+    end else begin
+      if (start) begin
+        erased_count <= 8'd0;
+      end else if (issue && block_end && state == STREAM && !slot_map[0]) begin
+        erased_count <= erased_count + 8'd1;
+      end
+      if (complete) begin
+        erased_slots <= erased_count;
+      end
+    end
+  end
 
   // READER POSITION AND ACKNOWLEDGEMENT
   // After the last slot the position counts on to 255 in single Gray steps
--- a/rtl/rdc_registers.sv
+++ b/rtl/rdc_registers.sv
@@ -31,6 +31,7 @@
   input  logic       sys_ring_rst_n,
   output logic [7:0] sys_control,
   input  logic [7:0] tracks_read,
+  input  logic [7:0] erased_slots,
   input  logic [7:0] sys_status
 );
 
@@ -49,6 +50,7 @@
   localparam logic [7:0] ADDRESS_BAD_ID_COUNT  = 8'h34;
   localparam logic [7:0] ADDRESS_TRACKS_READ   = 8'h38;
   localparam logic [7:0] ADDRESS_SYS_STATUS    = 8'h39;
+  localparam logic [7:0] ADDRESS_ERASED_SLOTS  = 8'h3A;
 
   localparam logic [7:0] IDENT             = 8'hA5;
   localparam logic [1:0] SMP_CONTROL_RESET = 2'b11;
@@ -260,17 +262,17 @@
   end
 
   // SYS STATUS MIRROR
-  logic       sys_mirror_load;
-  logic [8:0] sys_mirror_data;
-  logic [8:0] sys_mirror;
+  logic        sys_mirror_load;
+  logic [16:0] sys_mirror_data;
+  logic [16:0] sys_mirror;
 
   rdc_handshake #(
-    .WIDTH (9)
+    .WIDTH (17)
   ) u_sys_status (
     .src_clk   (clk_sys),
     .src_rst_n (sys_ring_rst_n),
     .src_send  (1'b1),
-    .src_data  ({sys_status[0], tracks_read}),
+    .src_data  ({erased_slots, sys_status[0], tracks_read}),
     .src_busy  (),
     .src_late  (),
     .dst_clk   (clk_ring),
@@ -281,7 +283,7 @@
 
   always_ff @(posedge clk_ring or negedge ring_sys_rst_n) begin
     if (!ring_sys_rst_n) begin
-      sys_mirror <= 9'd0;
+      sys_mirror <= 17'd0;
     end else if (sys_mirror_load) begin
       sys_mirror <= sys_mirror_data;
     end
@@ -304,6 +306,7 @@
       ADDRESS_BAD_ID_COUNT:  reg_read_data = smp_mirror[7:0];
       ADDRESS_TRACKS_READ:   reg_read_data = sys_mirror[7:0];
       ADDRESS_SYS_STATUS:    reg_read_data = {7'd0, sys_mirror[8]};
+      ADDRESS_ERASED_SLOTS:  reg_read_data = sys_mirror[16:9];
       default:               reg_read_data = 8'd0;
     endcase
   end
