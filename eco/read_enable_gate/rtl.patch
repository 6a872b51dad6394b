--- a/rtl/rdc_buffer_read.sv
+++ b/rtl/rdc_buffer_read.sv
@@ -91,10 +91,14 @@
   assign reading   = state != IDLE;
 
   // GATE REQUEST
-  // Every register on clk_read changes only while this is high, or under reset. The
-  // request toggle stays pending while reading is disabled, which keeps the gate open.
+  // Every register on clk_read changes only while this is high, or under reset. A
+  // pending request opens the gate only while reading is enabled, as start needs it to:
+  // while the firmware holds read_enable low a held track keeps the gate closed. A ring
+  // write to SYS_CONTROL opens the gate for the edge that loads read_enable, so the
+  // next edge sees the qualified request. hand_ready is not needed, since the hand-off
+  // reset clears toggle_sync and toggle_seen together.
   assign active = state != IDLE || i_valid || m_valid || c_valid || fifo_count != 3'd0
-                || sb_valid || request;
+                || sb_valid || (request && read_enable);
 
   // Count everything already committed to the FIFO so that a stall on
   // sb_ready never finds a word with nowhere to go.
