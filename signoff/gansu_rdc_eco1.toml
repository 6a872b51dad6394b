include = "signoff/gansu_rdc.limits.toml"
design = "build/gansu_rdc_eco1/source/design.json"

[files]
synth = "build/gansu_rdc_eco1/synth.v"
def = "build/gansu_rdc_eco1/final.def"
gds = "build/gansu_rdc_eco1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gansu_rdc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gansu_rdc_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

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

# BASE LAYOUT KEPT
# The ECO adds 32 scan flops and their four clock leaves to the clock tree, and removes
# the 109 gates of the base layout's register read multiplexer cone, as the ECO run
# printed them (run 15).
[frozen]
start = "build/gansu_rdc/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_buffer_read.erased_count[0]$_DFFE_PP0P_", "u_buffer_read.erased_count[1]$_DFFE_PP0P_",
  "u_buffer_read.erased_count[2]$_DFFE_PP0P_", "u_buffer_read.erased_count[3]$_DFFE_PP0P_",
  "u_buffer_read.erased_count[4]$_DFFE_PP0P_", "u_buffer_read.erased_count[5]$_DFFE_PP0P_",
  "u_buffer_read.erased_count[6]$_DFFE_PP0P_", "u_buffer_read.erased_count[7]$_DFFE_PP0P_",
  "u_buffer_read.erased_slots[0]$_DFFE_PP0P_", "u_buffer_read.erased_slots[1]$_DFFE_PP0P_",
  "u_buffer_read.erased_slots[2]$_DFFE_PP0P_", "u_buffer_read.erased_slots[3]$_DFFE_PP0P_",
  "u_buffer_read.erased_slots[4]$_DFFE_PP0P_", "u_buffer_read.erased_slots[5]$_DFFE_PP0P_",
  "u_buffer_read.erased_slots[6]$_DFFE_PP0P_", "u_buffer_read.erased_slots[7]$_DFFE_PP0P_",
  "u_registers.sys_mirror[10]$_DFFE_PP0P_", "u_registers.sys_mirror[11]$_DFFE_PP0P_",
  "u_registers.sys_mirror[12]$_DFFE_PP0P_", "u_registers.sys_mirror[13]$_DFFE_PP0P_",
  "u_registers.sys_mirror[14]$_DFFE_PP0P_", "u_registers.sys_mirror[15]$_DFFE_PP0P_",
  "u_registers.sys_mirror[16]$_DFFE_PP0P_", "u_registers.sys_mirror[9]$_DFFE_PP0P_",
  "u_registers.u_sys_status.held[10]$_DFFE_PP0P_", "u_registers.u_sys_status.held[11]$_DFFE_PP0P_",
  "u_registers.u_sys_status.held[12]$_DFFE_PP0P_", "u_registers.u_sys_status.held[13]$_DFFE_PP0P_",
  "u_registers.u_sys_status.held[14]$_DFFE_PP0P_", "u_registers.u_sys_status.held[15]$_DFFE_PP0P_",
  "u_registers.u_sys_status.held[16]$_DFFE_PP0P_", "u_registers.u_sys_status.held[9]$_DFFE_PP0P_",
  "eco1_clock_leaf_0", "eco1_clock_leaf_1", "eco1_clock_leaf_2", "eco1_clock_leaf_3",
  "_22375_", "_22379_", "_22381_", "_22382_", "_22383_", "_22384_", "_22385_", "_22386_",
  "_22387_", "_22388_", "_22390_", "_22391_", "_22392_", "_22393_", "_22394_", "_22395_",
  "_22396_", "_22397_", "_22398_", "_22399_", "_22400_", "_22401_", "_22402_", "_22403_",
  "_22404_", "_22405_", "_22407_", "_22408_", "_22409_", "_22410_", "_22414_", "_22417_",
  "_22418_", "_22421_", "_22423_", "_22424_", "_22425_", "_22426_", "_22427_", "_22428_",
  "_22429_", "_22431_", "_22432_", "_22433_", "_22434_", "_22435_", "_22436_", "_22437_",
  "_22439_", "_22440_", "_22441_", "_22442_", "_22443_", "_22444_", "_22445_", "_22447_",
  "_22448_", "_22449_", "_22450_", "_22452_", "_22456_", "_22457_", "_22458_", "_22459_",
  "_22460_", "_22461_", "_22463_", "_22464_", "_22465_", "_22466_", "_22469_", "load_slew4480",
  "load_slew4482", "load_slew4801", "rebuffer2058", "rebuffer2158", "rebuffer2316", "rebuffer2317", "rebuffer2318", "rebuffer2319",
  "rebuffer2320", "rebuffer2363", "rebuffer2364", "rebuffer2424", "rebuffer2425", "rebuffer2428", "rebuffer3635", "rebuffer3674",
  "rebuffer3706", "rebuffer3707", "rebuffer3722", "rebuffer3723", "rebuffer3724", "rebuffer3725", "rebuffer3726", "rebuffer3727",
  "rebuffer3747", "rebuffer3748", "rebuffer3761", "rebuffer3762", "rebuffer5650", "rebuffer5704", "rebuffer6480", "remap5903",
  "remap5904", "remap5905", "remap5906", "remap5942", "remap6000",
]
reason = "release 1.1's function adds ERASED_SLOTS: new flops of the erased-slot count and the widened sys status word, with leaf buffers of their own, and the read multiplexer's cone replaced"

# ECO SIZE
# The ECO run adds 247 cells in its patch (the copied cones, 32 flops, four clock leaves
# and four scan enable cells), 69 repair buffers on new and changed nets before routing,
# and the repair and antenna cells of the routed stage, 326 in all (run 15).
[[goal]]
figure = "cells_added"
max = 326

[[goal]]
figure = "cells_moved"
max = 0
