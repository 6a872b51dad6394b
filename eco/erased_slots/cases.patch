--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -27,6 +27,7 @@
 6     measured blocks (every block recorded in the first track)
 7     clk_sys cycles to keep running after the ADC stream ends
 8     tape speed offset in ppm, two's complement
+9     ERASED_SLOTS once the last track has streamed (release 1.1)
 ====  ========================================================================
 
 The cases:
@@ -58,6 +59,9 @@
             the open block before the fifth track's blocks are found
 stalls      three tracks of 4 blocks (slots 0 to 3) back to back with short
             gaps, for sb_ready stalls
+erasures    one track of 93 blocks in the even slots (release 1.1), so the
+            odd slots stream as erasures and ERASED_SLOTS is 93, which sets
+            the bits that the other cases leave clear
 ==========  ==================================================================
 
 Every block of a case is stored except where the table says otherwise. The
@@ -213,6 +217,14 @@
     return tape
 
 
+def erasures():
+    tape = tape_format.Tape(seed=107)
+    tape.add_gap(START_GAP)
+    tape.add_track(41, [tape.random_block(slot, 41) for slot in range(0, tape_format.SLOTS, 2)], tracking=-0.4)
+    tape.add_gap(END_GAP)
+    return tape
+
+
 CASES = {
     "workload": workload,
     "fast": fast,
@@ -220,6 +232,7 @@
     "dropout": dropout,
     "gaps": arranged_gaps,
     "stalls": stalls,
+    "erasures": erasures,
 }
 
 
@@ -238,6 +251,17 @@
     return max(READ_MARGIN, math.ceil(remaining / model.SYS_PERIOD))
 
 
+# ERASED SLOTS
+def erased_slots(name, expected):
+    """The model's ERASED_SLOTS after the case, checked against the last track of the stream."""
+    last = expected.stream[-SLOT_WORDS:]
+    counted = sum(1 for word in last if (word >> 32) & 0b11 == 0b11)
+    value = expected.counters.get("erased_slots", counted)
+    if value != counted:
+        raise SystemExit(f"{name}: ERASED_SLOTS {value} in the model, {counted} erased slots in the last track")
+    return value
+
+
 # FILES
 def write_hex(path, values, digits):
     with open(path, "w") as out:
@@ -259,6 +283,7 @@
         len(measured),
         read_out_cycles(tape),
         tape.speed_ppm,
+        erased_slots(name, expected),
     ]
     write_hex(directory / f"{name}.adc.hex", adc, 3)
     write_hex(directory / f"{name}.stream.hex", expected.stream, 11)
