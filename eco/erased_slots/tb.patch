--- a/design.json
+++ b/design.json
@@ -48,7 +48,8 @@
       "+test=ring",
       "+test=reset_smp",
       "+test=reset_sys",
-      "+test=reset_ring"
+      "+test=reset_ring",
+      "+test=erasures"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/gansu_rdc_tb.sv
+++ b/tb/gansu_rdc_tb.sv
@@ -39,6 +39,7 @@
   localparam logic [7:0] REG_BAD_ID_COUNT  = 8'h34;
   localparam logic [7:0] REG_TRACKS_READ   = 8'h38;
   localparam logic [7:0] REG_SYS_STATUS    = 8'h39;
+  localparam logic [7:0] REG_ERASED_SLOTS  = 8'h3A;
 
   localparam logic [7:0] SMP_CONTROL_RESET = 8'h03;
   localparam logic [7:0] LOOP_GAIN_RESET   = 8'hA6;
@@ -206,6 +207,7 @@
   int servo_length = 0;
   int marks_expected = 0;
   int readout_cycles = 0;
+  int erased_model = 0;
   int tracks = 0;
   int windows = 0;
   int open_index  [MAX_TRACKS];
@@ -217,9 +219,9 @@
     for (int i = 0; i < META_DEPTH; i++)
       meta[i] = 36'hF_0000_0000;
     $readmemh({stem, ".meta.hex"}, meta);
-    for (int i = 0; i < 9; i++)
+    for (int i = 0; i < 10; i++)
       if (meta[i][35:32] != 4'h0) begin
-        fail(G_SETUP, $sformatf("%s.meta.hex is missing or has fewer than 9 lines", stem));
+        fail(G_SETUP, $sformatf("%s.meta.hex is missing or has fewer than 10 lines", stem));
         return;
       end
     adc_cycles     = int'(meta[0][31:0]);
@@ -227,6 +229,7 @@
     servo_length   = int'(meta[2][31:0]);
     marks_expected = int'(meta[3][31:0]);
     readout_cycles = int'(meta[7][31:0]);
+    erased_model   = int'(meta[9][31:0]);
     tracks         = stream_length / TRACK_WORDS;
     if (adc_cycles < 1 || adc_cycles >= ADC_DEPTH || stream_length >= STREAM_DEPTH || servo_length >= SERVO_DEPTH
         || stream_length % TRACK_WORDS != 0 || tracks > MAX_TRACKS) begin
@@ -290,6 +293,9 @@
     end
     if (windows != tracks)
       fail(G_SETUP, $sformatf("%s: %0d read windows in the ADC file but %0d tracks in the stream file", stem, windows, tracks));
+    if (tracks > 0 && SLOTS - stored_count(tracks - 1) != erased_model)
+      fail(G_SETUP, $sformatf("%s: ERASED_SLOTS %0d in the meta file, but the last track of the stream file has %0d erased slots",
+                              stem, erased_model, SLOTS - stored_count(tracks - 1)));
   endtask
 
   function automatic logic [31:0] expected_data(input int track, input int slot, input int index);
@@ -481,6 +487,7 @@
     if (whole) begin
       reads_done++;
       reads_done_since_sys_reset++;
+      erased_update(read);
     end
   endtask
 
@@ -592,6 +599,63 @@
       finish_read(1'b1);
   endtask
 
+  // ERASED SLOTS
+  // ERASED_SLOTS (release 1.1) takes the erased slots of a track streamed in full at the edge at which
+  // TRACKS_READ counts it. Both travel in one sys status word, so once a read shows the track counted,
+  // every later read of ERASED_SLOTS must give the new value.
+  int erased_value = 0;
+  int erased_previous = 0;
+  int erased_tracks = 0;                 // TRACKS_READ that counts the track
+  int erased_epoch = 0;
+  int erased_updates = 0;
+  int erased_checked = 0;
+
+  task automatic erased_update(input int read);
+    int count = 0;
+    for (int slot = 0; slot < SLOTS; slot++)
+      if (slot_outcome[read][slot] == ERASED)
+        count++;
+    erased_previous = erased_value;
+    erased_value    = count;
+    erased_tracks   = reads_done_since_sys_reset;
+    erased_epoch    = reset_epoch;
+    erased_updates++;
+  endtask
+
+  task automatic erased_check(input int value, input int previous, input int counted_tracks, input int epoch);
+    logic [7:0] tracks_value;
+    logic [7:0] erased;
+    bit         counted = 1'b0;
+    for (int poll = 0; poll < 24 && !counted; poll++) begin
+      ring_read(REG_TRACKS_READ, tracks_value);
+      ring_read(REG_ERASED_SLOTS, erased);
+      ring_checks += 2;
+      if (epoch != reset_epoch)
+        return;
+      counted = tracks_value === 8'(counted_tracks);
+      if (!counted && tracks_value !== 8'(counted_tracks - 1))
+        fail(G_RING, $sformatf("ERASED_SLOTS check: TRACKS_READ reads %0d while track %0d is counted", tracks_value, counted_tracks));
+      else if (erased !== 8'(value) && (counted || erased !== 8'(previous)))
+        fail(G_RING, $sformatf("ERASED_SLOTS reads %0d with TRACKS_READ %0d, expected %0d%s", erased, tracks_value, value,
+                               counted ? "" : $sformatf(" or %0d", previous)));
+      wait_ring(1);
+    end
+    if (!counted)
+      fail(G_RING, $sformatf("ERASED_SLOTS check: TRACKS_READ did not reach %0d after a track streamed in full", counted_tracks));
+  endtask
+
+  initial begin
+    forever begin
+      wait (erased_updates > erased_checked);
+      erased_check(erased_value, erased_previous, erased_tracks, erased_epoch);
+      erased_checked++;
+    end
+  end
+
+  task automatic erased_wait();
+    wait (erased_checked == erased_updates);
+  endtask
+
   // STREAM MONITOR
   bit          offer_pending = 1'b0;
   logic [41:0] offer_word;
@@ -649,7 +713,9 @@
         sys_reset_fall[sys_resets] = $realtime;
       if (reading)
         finish_read(1'b0);
-      offer_pending = 1'b0;
+      offer_pending   = 1'b0;
+      erased_value    = 0;
+      erased_previous = 0;
     end
   end
 
@@ -1110,6 +1176,7 @@
     ring_expect(REG_BAD_ID_COUNT, 8'h00, what);
     ring_expect(REG_TRACKS_READ, 8'h00, what);
     ring_expect(REG_SYS_STATUS, 8'h00, what);
+    ring_expect(REG_ERASED_SLOTS, 8'h00, {what, ", ERASED_SLOTS"});
     ring_expect(8'h02, 8'h00, {what, ", unused address"});
     ring_expect(8'h3F, 8'h00, {what, ", unused address"});
     ring_expect(8'hC7, 8'h00, {what, ", unused address"});
@@ -1197,6 +1264,11 @@
     ring_expect(REG_RING_STATUS, 8'h00, "end of run");
     ring_expect(REG_BLOCKS_STORED, 8'h00, "end of run, map cleared at the track end");
     ring_expect(REG_TRACKS_READ, 8'(reads_done_since_sys_reset), "end of run, tracks streamed in full");
+    erased_wait();
+    ring_expect(REG_ERASED_SLOTS, 8'(erased_value), "end of run, ERASED_SLOTS of the last track streamed in full");
+    if (exact_order && smp_resets == 0 && sys_resets == 0 && erased_value != erased_model)
+      fail(G_SETUP, $sformatf("ERASED_SLOTS: the last track streamed with %0d erased slots, the model's register gives %0d",
+                              erased_value, erased_model));
     ring_expect(REG_LOST_TRACKS, 8'(lost_seen), "end of run, lost tracks");
     ring_read(REG_OVERRUN_COUNT, value);
     ring_checks++;
@@ -1345,9 +1417,11 @@
     // read-only and unused addresses ignore writes
     ring_write(REG_IDENT, 8'h00);
     ring_write(REG_OVERRUN_COUNT, 8'h55);
+    ring_write(REG_ERASED_SLOTS, 8'h6C);
     ring_write(8'h05, 8'h77);
     ring_expect(REG_IDENT, 8'hA5, "IDENT after a write");
     ring_expect(REG_OVERRUN_COUNT, 8'h00, "OVERRUN_COUNT after a write");
+    ring_expect(REG_ERASED_SLOTS, 8'h00, "ERASED_SLOTS after a write");
     ring_expect(8'h05, 8'h00, "unused address after a write");
 
     // frames the node must pass unchanged and not act on
@@ -1462,7 +1536,7 @@
 
   // The reset ends at the second edge after the pin rises, so the first byte after it is taken
   // at the third edge. Frame low there and a header one cycle later must be decoded.
-  task automatic ring_reset_first_access();
+  task automatic ring_reset_release();
     ring_lock();
     pulse_reset(2, 260.0);
     @(posedge clk_ring);
@@ -1472,6 +1546,10 @@
     ring_in_data  = 8'd0;
     ring_unlock();
     ring_resets++;
+  endtask
+
+  task automatic ring_reset_first_access();
+    ring_reset_release();
     ring_expect(REG_IDENT, 8'hA5, "frame in the second cycle after the ring reset");
   endtask
 
@@ -1581,19 +1659,24 @@
   endtask
 
   // RESET RUNS
-  // The stream is held in a stored slot of the first track from early in its read until the second
-  // track has recorded for a while, so the reset meets both a held word and a running channel.
-  task automatic hold_until_second_track();
+  // The first track streams in full, so ERASED_SLOTS holds its count. The stream is then held in a
+  // stored slot of the second track from early in its read until the third track has recorded for a
+  // while, so the reset meets both a held word and a running channel.
+  task automatic hold_second_read();
     ready_low_percent = 40;
     start_tape();
+    wait (reads_done >= 1);
     hold_mid_block(3);
-    wait_adc(open_index[1] + 3000);
+    wait_adc(open_index[2] + 3000);
+    erased_wait();
+    if (erased_value == 0)
+      fail(G_SETUP, "the first track has no erased slot, so the reset cannot show ERASED_SLOTS");
   endtask
 
   task automatic run_reset_smp();
     exact_order = 1'b0;
     check_idle_status("after reset");
-    hold_until_second_track();
+    hold_second_read();
     servo_exact = 1'b0;
     ring_write(REG_ADAPT_STEP, 8'h5A);
     ring_expect(REG_ADAPT_STEP, 8'h5A, "before the clk_smp reset");
@@ -1619,9 +1702,16 @@
     wait_smp(2);
     ready_hold = 1'b0;
     ring_expect(REG_SMP_CONTROL, SMP_CONTROL_RESET, "first frame after the clk_smp reset");
+    ring_expect(REG_ERASED_SLOTS, 8'(erased_value), "second frame after the clk_smp reset, ERASED_SLOTS kept");
     ring_expect(REG_ADAPT_STEP, ADAPT_STEP_RESET, "after the clk_smp reset, shadow reset");
     ring_status_clear(SMP_IN_RESET, "write during the clk_smp reset");
 
+    // the cut track leaves ERASED_SLOTS as it was
+    wait (!reading);
+    wait_sys(100);
+    wait_ring(20);
+    ring_expect(REG_ERASED_SLOTS, 8'(erased_value), "track cut by the clk_smp reset, ERASED_SLOTS kept");
+
     wait_readout(readout_cycles * 3 + 4000);
     judge_tracks();
     if (cut_blocks != 1)
@@ -1635,7 +1725,7 @@
   task automatic run_reset_sys();
     exact_order = 1'b0;
     check_idle_status("after reset");
-    hold_until_second_track();
+    hold_second_read();
     ring_write(REG_SYS_CONTROL, 8'h00);
     ring_expect(REG_SYS_CONTROL, 8'h00, "before the clk_sys reset");
 
@@ -1653,8 +1743,10 @@
     ready_hold = 1'b0;
     wait_sys(2);
     ring_expect(REG_SYS_CONTROL, SYS_CONTROL_RESET, "first frame after the clk_sys reset");
+    ring_expect(REG_ERASED_SLOTS, 8'h00, "second frame after the clk_sys reset, ERASED_SLOTS cleared");
     wait_ring(20);
     ring_expect(REG_TRACKS_READ, 8'h00, "after the clk_sys reset");
+    ring_expect(REG_ERASED_SLOTS, 8'h00, "after the clk_sys reset, ERASED_SLOTS cleared");
     ring_expect(REG_SYS_STATUS, 8'h00, "after the clk_sys reset");
     ring_status_clear(SYS_IN_RESET, "write during the clk_sys reset");
     if (reading || sb_valid === 1'b1)
@@ -1663,9 +1755,10 @@
     wait_readout(readout_cycles * 3 + 4000);
     judge_tracks();
     check_counts(1'b1, 1'b1);
-    for (int track = 1; track < tracks; track++)
-      if (read_of_track[track] < 0 || !read_whole[read_of_track[track]])
-        fail(G_RESET, $sformatf("track %0d, ended after the clk_sys reset, was not streamed in full", track));
+    for (int track = 0; track < tracks; track++)
+      if (track != 1 && (read_of_track[track] < 0 || !read_whole[read_of_track[track]]))
+        fail(G_RESET, $sformatf("track %0d, ended %s the clk_sys reset, was not streamed in full",
+                                track, (track == 0) ? "before" : "after"));
     check_final_registers(0);
     $display("reset_sys: %0d tracks touched by the reset, %0d blocks dropped for overruns", touched_tracks, overruns_seen);
   endtask
@@ -1673,6 +1766,7 @@
   // In the head gap after the first track, with the stream busy: odd writes to each domain, one of
   // them clearing read_enable, then the ring reset in mid-frame and again with an access right after it.
   task automatic run_reset_ring();
+    logic [7:0] value;
     check_idle_status("after reset");
     start_tape();
 
@@ -1697,6 +1791,22 @@
     if (adc_index >= open_index[1])
       fail(G_SETUP, "the head gap ended before the ring resets in it were done");
 
+    // a third ring reset in the second track, once ERASED_SLOTS holds the first track's count; the
+    // mirror reads 0 until its first update
+    wait (reads_done >= 1);
+    erased_wait();
+    if (erased_value == 0)
+      fail(G_SETUP, "the first track has no erased slot, so the ring reset cannot show ERASED_SLOTS");
+    ring_reset_release();
+    ring_read(REG_ERASED_SLOTS, value);
+    ring_checks++;
+    if (value !== 8'(erased_value) && value !== 8'h00)
+      fail(G_RING, $sformatf("first frame after the ring reset: ERASED_SLOTS reads %0d, expected %0d or 0", value, erased_value));
+    wait_ring(20);
+    ring_expect(REG_ERASED_SLOTS, 8'(erased_value), "after the ring reset, ERASED_SLOTS kept");
+    if (adc_index >= close_index[1])
+      fail(G_SETUP, "the second track ended before the third ring reset");
+
     wait_readout(readout_cycles * 2 + 2000);
     judge_tracks();
     check_exact_stream();
@@ -1774,6 +1884,7 @@
         "fast":       run_plain(1'b1, 0);
         "slow":       run_plain(1'b1, 0);
         "dropout":    run_plain(1'b0, 2);
+        "erasures":   run_plain(1'b0, 0);
         "gaps":       run_gaps();
         "stalls":     run_stalls();
         "ring":       run_ring();
@@ -1795,6 +1906,8 @@
     $display("ring: %0d register checks, %0d bytes checked, %0d errors", ring_checks, ring_bytes_checked, group_errors[G_RING]);
     $display("reset: %0d clk_smp, %0d clk_sys, %0d clk_ring resets in the run, %0d errors",
              smp_resets, sys_resets, ring_resets, group_errors[G_RESET]);
+    $display("erased slots: %0d tracks streamed in full checked on the ring, ERASED_SLOTS %0d at the end",
+             erased_checked, erased_value);
     $display("unknown outputs: %0d errors; setup: %0d errors; figure: %0d errors",
              group_errors[G_UNKNOWN], group_errors[G_SETUP], group_errors[G_FIGURE]);
     if (errors == 0)
