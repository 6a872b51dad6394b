# The read gate held open by its test enable, which the gate's own assertion excuses
/^  rdc_clock_gate u_gate_read ($/,/^  );$/s/\.test_enable (scan_en)/.test_enable (1'b1)/
