# Detector output taken from the worse state
s/bit_out <= metric_recent\[10\] ? plus_recent\[DEPTH-1\] : minus_recent\[DEPTH-1\];/bit_out <= metric_recent[10] ? minus_recent[DEPTH-1] : plus_recent[DEPTH-1];/
