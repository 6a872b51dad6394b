include = "signoff/gansu_rdc.limits.toml"
design = "design.json"

[files]
synth = "build/gansu_rdc/synth.v"
def = "build/gansu_rdc/final.def"
gds = "build/gansu_rdc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gansu_rdc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gansu_rdc_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Loud, weak and nominal tracks from reset, on two committed tapes from
# tests/repairs/gain_restore_tape.py --short. The locked runs never lose the
# signal for long enough to restore gain and taps, so only this bench reaches
# the restore.
[[extra_bench]]
top = "gain_restore_tb"
files = ["tests/repairs/gain_restore_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+folder=tests/repairs/gain_restore/seed_1", "+folder=tests/repairs/gain_restore/seed_5"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"

# Scan ports in functional mode: the chains are stitched on clk_smp, clk_sys and
# clk_ring, and the tester's shift budget of 10 ns is held in the shift mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# SRAM address pins
[[timing.macro_pin]]
name = ["g_bank*.u_sram.u_macro/addr0*", "g_bank*.u_sram.u_macro/addr1*", "g_bank*.u_sram.u_macro/wmask0*"]
reason = "the SRAM view limits address and mask slew to 0.04 ns, the end of its tables, which no sky130 cell can drive; the constraints can set a limit on the design or a clock but not on a pin, so these pins are held to the design's 1.0 ns, the tightest that the routed design meets; the flow repairs every SRAM input to 0.5 ns, the view's default for its other pins, and the worst SRAM input slew at ss_100C_1v60 is 0.34 ns (addr1, run 08)"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_sys_n", "rst_ring_n"]
reason = "asynchronous reset pins, each released through a two-flop reset synchronizer in every domain that it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer_write.track_toggle", "u_buffer_read.ack_toggle", "u_buffer_read.slot_gray"]
reason = "buffer hand-off toggles, and the reader's slot position, which is Gray coded and moves one step at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_smp_write.request", "u_registers.u_smp_write.acknowledge", "u_registers.u_sys_write.request", "u_registers.u_sys_write.acknowledge", "u_registers.u_smp_status.request", "u_registers.u_smp_status.acknowledge", "u_registers.u_sys_status.request", "u_registers.u_sys_status.acknowledge"]
reason = "request and acknowledge toggles of the ring write and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_buffer_write.held_map"]
to = ["u_buffer_read.slot_map"]
reason = "the held valid map is stable while the request toggle is pending, and the reader loads it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_smp_write.held", "u_registers.u_sys_write.held"]
to = ["u_registers.adapt_step", "u_registers.loop_gain", "u_registers.pilot_shift_bits", "u_registers.smp_control_bits", "u_registers.sys_control_bit"]
reason = "ring write address and data are held until the acknowledgement, and the home domain loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_smp_status.held", "u_registers.u_sys_status.held"]
to = ["u_registers.smp_mirror", "u_registers.sys_mirror"]
reason = "status words are held until the acknowledgement, and the ring domain loads them on the synchronized request"
