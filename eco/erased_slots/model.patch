--- a/model/buffer.py
+++ b/model/buffer.py
@@ -27,6 +27,11 @@
     return [StreamWord(slot, 1, int(word == WORDS - 1), 0) for word in range(first_word, WORDS)]
 
 
+def erased_slots_of(stream):
+    """Slots sent with sb_erasure high in a stream of whole blocks."""
+    return sum(1 for word in stream if word.erasure and word.last)
+
+
 class SyncBlockBuffer:
     """Write side, held copy and reader of the sync-block buffer.
 
@@ -41,11 +46,15 @@
     finished, held copy released). Resets: smp_reset and sys_reset, with
     cut_by_smp_reset and cut_by_sys_reset giving the words that the port
     sends of the track being read.
+
+    erased_slots is the ERASED_SLOTS register of release 1.1: the erased
+    slots of the last track streamed in full, taken at the acknowledgement.
     """
 
     def __init__(self):
         self.memory = {}
         self.tracks_read = 0
+        self.erased_slots = 0
         self.bad_id_count = 0
         self.overrun_count = 0
         self.lost_tracks = 0
@@ -163,8 +172,13 @@
         return self.held_stream
 
     def acknowledge(self):
-        """The last word of slot 185 was accepted: the held copy is released."""
+        """The last word of slot 185 was accepted: the held copy is released.
+
+        TRACKS_READ counts the track and ERASED_SLOTS takes its erased slots
+        at the same edge.
+        """
         if self.held_stream is not None:
+            self.erased_slots = erased_slots_of(self.held_stream)
             self.held_stream = None
             self.tracks_read = (self.tracks_read + 1) % 256
 
@@ -174,8 +188,8 @@
         """rst_smp_n alone: the write side and the held copy are cleared.
 
         The track being read is abandoned (see cut_by_smp_reset) and is not
-        counted as read. Stored words stay in the macros but no valid bit
-        refers to them.
+        counted as read, so ERASED_SLOTS keeps its value. Stored words stay in
+        the macros but no valid bit refers to them.
         """
         self.bad_id_count = 0
         self.overrun_count = 0
@@ -186,11 +200,13 @@
         """rst_sys_n alone: the reader stops and the held copy is released.
 
         The valid map of the track being written is kept, so that track is
-        read normally when it ends. The reader's counter is cleared.
+        read normally when it ends. The reader's counter and ERASED_SLOTS are
+        cleared.
         """
         self.held_stream = None
         self.position = 0
         self.tracks_read = 0
+        self.erased_slots = 0
 
     @staticmethod
     def cut_by_smp_reset(stream, offered):
--- a/model/gansu_rdc_model.py
+++ b/model/gansu_rdc_model.py
@@ -315,12 +315,15 @@
 
         state = front.step(adc[cycle], gap[cycle], seen["signal_lost"], seen["sync_mark"])
 
+    # The reader streams the last held track after the tape ends.
+    buffer.acknowledge()
     expected.warnings += reader.warnings
     expected.counters = {
         "bad_id": buffer.bad_id_count,
         "overrun": buffer.overrun_count,
         "lost_tracks": buffer.lost_tracks,
-        "tracks_read": buffer.tracks_read + (buffer.held_stream is not None),
+        "tracks_read": buffer.tracks_read,
+        "erased_slots": buffer.erased_slots,
     }
     if events:
         expected.warnings.append(f"{len(events)} blocks after the last track end")
--- a/model/ring.py
+++ b/model/ring.py
@@ -52,6 +52,7 @@
     Register("BAD_ID_COUNT", 0x34, "smp", "ro", 0x00, 0xFF),
     Register("TRACKS_READ", 0x38, "sys", "ro", 0x00, 0xFF),
     Register("SYS_STATUS", 0x39, "sys", "ro", 0x00, 0x01),
+    Register("ERASED_SLOTS", 0x3A, "sys", "ro", 0x00, 0xFF),  # release 1.1
 ]
 
 BY_NAME = {register.name: register for register in REGISTERS}
