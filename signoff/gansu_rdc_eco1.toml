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
# the 131 cells of the base layout's register read multiplexer cone and its repair
# buffers, as the ECO run printed them (run 16).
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
  "_22791_", "_22797_", "_22800_", "_22807_", "_22808_", "_22809_", "_22810_", "_22813_", "_22814_",
  "_22816_", "_22817_", "_22818_", "_22820_", "_22821_", "_22823_", "_22824_", "_22826_", "_22827_",
  "_22828_", "_22829_", "_22832_", "_22833_", "_22834_", "_22835_", "_22836_", "_22837_", "_22838_",
  "_22839_", "_22846_", "_22848_", "_22849_", "_22851_", "_22852_", "_22853_", "_22854_", "_22855_",
  "_22856_", "_22857_", "_22859_", "_22860_", "_22861_", "_22862_", "_22863_", "_22864_", "_22865_",
  "_22866_", "_22868_", "_22869_", "_22870_", "_22871_", "_22872_", "_22874_", "_22875_", "_22877_",
  "_22878_", "_22879_", "_22880_", "_22881_", "_22883_", "_22884_", "_22885_", "_22886_", "_22887_",
  "_22888_", "_22889_", "_22892_", "_22893_", "_22894_", "_22895_", "_22897_", "_22898_", "_22899_",
  "_22900_", "_22901_", "_22903_", "antbuf6265", "load_slew4624", "load_slew4625", "load_slew4642",
  "load_slew4648", "load_slew4653", "load_slew4654", "load_slew4655", "load_slew4656",
  "load_slew4657", "load_slew4658", "load_slew4706", "load_slew4707", "load_slew4731",
  "rebuffer2125", "rebuffer2127", "rebuffer2286", "rebuffer2329", "rebuffer2331", "rebuffer2401",
  "rebuffer2402", "rebuffer2403", "rebuffer2404", "rebuffer2405", "rebuffer2406", "rebuffer2407",
  "rebuffer2483", "rebuffer2484", "rebuffer2485", "rebuffer2515", "rebuffer2516", "rebuffer3225",
  "rebuffer3228", "rebuffer3229", "rebuffer3232", "rebuffer3379", "rebuffer3380", "rebuffer3584",
  "rebuffer3661", "rebuffer3666", "rebuffer3667", "rebuffer3669", "rebuffer3670", "rebuffer3672",
  "rebuffer3673", "rebuffer3674", "remap5270", "remap5271", "remap5272", "remap5273", "remap5390",
  "remap5391", "remap5410", "remap5411", "remap5428", "remap5429",
]
reason = "release 1.1's function adds ERASED_SLOTS: new flops of the erased-slot count and the widened sys status word, with leaf buffers of their own, and the read multiplexer's cone replaced"

# ECO SIZE
# The ECO run adds 247 cells in its patch (the copied cones, 32 flops, four clock leaves
# and four scan enable cells), 69 repair buffers on new and changed nets before routing,
# and the repair and antenna cells of the routed stage, 326 in all (run 15). Run 16's ECO
# on the mended base layout adds 320.
[[goal]]
figure = "cells_added"
max = 326

[[goal]]
figure = "cells_moved"
max = 0
