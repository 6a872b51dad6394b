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

# RELEASE 1.0 LAYOUT KEPT
# The ECO adds 32 scan flops and their three clock leaves to the clock tree, and removes
# the 134 release gates of the register read multiplexer's old cone, as the first ECO
# run printed them (run 09).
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
  "eco1_clock_leaf_0", "eco1_clock_leaf_1", "eco1_clock_leaf_2",
  "_22232_", "_22234_", "_22235_", "_22238_", "_22239_", "_22241_", "_22242_", "_22243_",
  "_22280_", "_22281_", "_22282_", "_22283_", "_22284_", "_22285_", "_22287_", "_22288_",
  "_22289_", "_22290_", "_22291_", "_22292_", "_22293_", "_22294_", "_22295_", "_22296_",
  "_22297_", "_22298_", "_22299_", "_22300_", "_22301_", "_22302_", "_22303_", "_22304_",
  "_22305_", "_22306_", "_22311_", "_22313_", "_22314_", "_22317_", "_22318_", "_22319_",
  "_22320_", "_22321_", "_22322_", "_22323_", "_22325_", "_22326_", "_22327_", "_22328_",
  "_22329_", "_22330_", "_22331_", "_22332_", "_22333_", "_22334_", "_22335_", "_22336_",
  "_22337_", "_22338_", "_22340_", "_22341_", "_22342_", "_22343_", "_22344_", "_22345_",
  "_22346_", "_22347_", "_22349_", "_22350_", "_22351_", "_22352_", "_22353_", "_22354_",
  "_22355_", "_22357_", "_22358_", "_22360_", "_22361_", "_22363_", "load_slew4647", "load_slew4930",
  "load_slew4931", "load_slew4932", "load_slew4933", "rebuffer2088", "rebuffer2145", "rebuffer2146", "rebuffer2148", "rebuffer2149",
  "rebuffer2150", "rebuffer2279", "rebuffer2281", "rebuffer2282", "rebuffer2283", "rebuffer2411", "rebuffer2412", "rebuffer2413",
  "rebuffer2417", "rebuffer2469", "rebuffer2470", "rebuffer2471", "rebuffer2472", "rebuffer2543", "rebuffer2544", "rebuffer2548",
  "rebuffer2549", "rebuffer2550", "rebuffer2551", "rebuffer2613", "rebuffer2614", "rebuffer3793", "rebuffer3794", "rebuffer3810",
  "rebuffer3837", "rebuffer3863", "rebuffer3864", "rebuffer3882", "rebuffer3883", "rebuffer3884", "rebuffer3885", "rebuffer3886",
  "rebuffer3887", "rebuffer3904", "rebuffer3905", "rebuffer3906", "rebuffer3907", "rebuffer3908", "rebuffer3909", "rebuffer3926",
  "rebuffer5421", "rebuffer5446", "rebuffer5447", "rebuffer5461", "rebuffer5462", "rebuffer5472",
]
reason = "release 1.1 adds ERASED_SLOTS: new flops of the erased-slot count and the widened sys status word, with leaf buffers of their own, and the read multiplexer's cone replaced"

# ECO SIZE
# The ECO run adds 206 gates of the copied cones, 32 flops, 3 clock leaves, 3 scan
# enable buffers and 55 repair buffers on new and changed nets (load_slew* and antload1,
# buf_1 to buf_6: 48 before routing and 7 with the routed parasitics), and no antenna
# diode (run 09).
[[goal]]
figure = "cells_added"
max = 299

[[goal]]
figure = "cells_moved"
max = 0
