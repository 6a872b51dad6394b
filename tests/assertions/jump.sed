# Reader end of the hand-off reset from the ring and clk_sys pins, so a ring
# reset clears the position while the write side runs on
s/\.hand_rst_n   (sys_hand_rst_n),/.hand_rst_n   (sys_ring_rst_n),/
