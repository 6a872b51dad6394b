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
# the 137 cells of the base layout's register read multiplexer cone and its repair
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
  "u_registers.u_sys_status.held[10]$_DFFE_PP0P_",
  "u_registers.u_sys_status.held[11]$_DFFE_PP0P_",
  "u_registers.u_sys_status.held[12]$_DFFE_PP0P_",
  "u_registers.u_sys_status.held[13]$_DFFE_PP0P_",
  "u_registers.u_sys_status.held[14]$_DFFE_PP0P_",
  "u_registers.u_sys_status.held[15]$_DFFE_PP0P_",
  "u_registers.u_sys_status.held[16]$_DFFE_PP0P_",
  "u_registers.u_sys_status.held[9]$_DFFE_PP0P_", "eco1_clock_leaf_0", "eco1_clock_leaf_1",
  "eco1_clock_leaf_2", "eco1_clock_leaf_3", "_22295_", "_22301_", "_22304_", "_22305_",
  "_22306_", "_22307_", "_22308_", "_22309_", "_22311_", "_22312_", "_22313_", "_22314_",
  "_22317_", "_22318_", "_22319_", "_22320_", "_22322_", "_22323_", "_22324_", "_22325_",
  "_22326_", "_22327_", "_22328_", "_22329_", "_22330_", "_22331_", "_22332_", "_22333_",
  "_22334_", "_22335_", "_22340_", "_22342_", "_22343_", "_22346_", "_22347_", "_22348_",
  "_22349_", "_22350_", "_22351_", "_22352_", "_22353_", "_22355_", "_22356_", "_22357_",
  "_22358_", "_22359_", "_22360_", "_22361_", "_22362_", "_22363_", "_22364_", "_22365_",
  "_22366_", "_22367_", "_22368_", "_22369_", "_22370_", "_22372_", "_22373_", "_22374_",
  "_22375_", "_22376_", "_22377_", "_22378_", "_22379_", "_22380_", "_22382_", "_22383_",
  "_22384_", "_22385_", "_22386_", "_22387_", "_22388_", "_22389_", "_22391_", "_22392_",
  "_22394_", "_22395_", "_22396_", "_22397_", "_22398_", "_22400_", "antbuf7432", "antbuf7434",
  "antbuf7436", "load_slew4677", "load_slew4678", "load_slew4697", "load_slew4698",
  "load_slew4720", "load_slew4742", "load_slew4743", "load_slew4744", "load_slew4745",
  "load_slew4748", "load_slew4750", "load_slew4751", "load_slew4752", "load_slew4753",
  "load_slew4754", "load_slew6759", "load_slew6781", "rebuffer2053", "rebuffer2054",
  "rebuffer2093", "rebuffer2094", "rebuffer2201", "rebuffer2202", "rebuffer2315",
  "rebuffer2366", "rebuffer2367", "rebuffer2368", "rebuffer2424", "rebuffer2425",
  "rebuffer2491", "rebuffer2493", "rebuffer2494", "rebuffer2495", "rebuffer2541",
  "rebuffer2542", "rebuffer2543", "rebuffer3628", "rebuffer3650", "rebuffer3709",
  "rebuffer3710", "rebuffer3711", "rebuffer3712", "rebuffer3713", "rebuffer3714",
  "rebuffer3715", "rebuffer3716", "rebuffer3717", "rebuffer3718", "rebuffer3743",
  "rebuffer3744", "rebuffer3745", "rebuffer3746",
]
reason = "release 1.1's function adds ERASED_SLOTS: new flops of the erased-slot count and the widened sys status word, with leaf buffers of their own, and the read multiplexer's cone replaced"

# ECO SIZE
# On release 1.7's base layout the ECO run adds 326 cells in its patch (the copied cones,
# 32 flops, four clock leaves, four scan enable cells and 76 repair buffers on new and
# changed nets), three antenna diodes in routing and six repair cells on the routed
# design, 335 in all (run 16). On release 1.6's it added 326 (run 15).
[[goal]]
figure = "cells_added"
max = 335

[[goal]]
figure = "cells_moved"
max = 0
