kind = "block"
kit = "sky130hd"
# A ceiling rather than the planned size: twice the specification's estimate of
# about 36,000 cells, because synthesis settings alone move the count by half.
cells = 72000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 11.947
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "clk_sys"
modes = ["func"]
period_ns = 18.518
uncertainty_ns = [0.05, 0.56]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 5.4]

[[timing.port]]
name = "sb_*"
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

[[timing.port]]
name = "servo_*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[goal]]
figure = "bench_cycles_per_block"
max = 1500

[[goal]]
figure = "macro_area_um2"
min = 2276000

# Outline fixed at RTL freeze: die 2,978.04 x 1,860.48 um (1.6:1, 46% starting utilization)
[[goal]]
figure = "die_area_um2"
min = 5540000
max = 5541200
