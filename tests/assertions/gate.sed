# GATE pin of the buffer-write clock gate tied high
s/^module rdc_clock_gate (/module rdc_clock_gate #(parameter bit STUCK = 1'b0) (/
s/\.GATE (enable),/.GATE (enable | STUCK),/
s/rdc_clock_gate u_gate_write (/rdc_clock_gate #(.STUCK(1'b1)) u_gate_write (/
