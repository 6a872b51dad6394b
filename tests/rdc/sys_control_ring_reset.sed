# The sys side of the registers (SYS_CONTROL and the sys ends of its write queue and status mirror) reset by the sys reset alone
s/^    \.sys_ring_rst_n       (sys_ring_rst_n),$/    .sys_ring_rst_n       (sys_rst_n),/
