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
# The ECO adds 32 scan flops and their three clock leaves to the clock tree, and removes
# the 119 cells of the base layout's register read multiplexer cone and its repair
# buffers, as the ECO run printed them (run 18).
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
  "eco1_clock_leaf_2",
  "_22555_", "_22558_", "_22562_", "_22563_", "_22582_", "_22583_", "_22584_", "_22587_",
  "_22588_", "_22589_", "_22591_", "_22592_", "_22595_", "_22596_", "_22597_", "_22598_",
  "_22605_", "_22606_", "_22609_", "_22610_", "_22611_", "_22612_", "_22616_", "_22618_",
  "_22619_", "_22622_", "_22623_", "_22624_", "_22625_", "_22626_", "_22627_", "_22628_",
  "_22631_", "_22632_", "_22633_", "_22634_", "_22635_", "_22636_", "_22638_", "_22639_",
  "_22640_", "_22641_", "_22642_", "_22643_", "_22644_", "_22645_", "_22647_", "_22648_",
  "_22650_", "_22651_", "_22652_", "_22653_", "_22655_", "_22656_", "_22657_", "_22658_",
  "_22659_", "_22660_", "_22661_", "_22662_", "_22664_", "_22665_", "_22666_", "_22667_",
  "_22668_", "_22669_", "_22672_", "_22673_", "_22674_", "_22675_", "_22676_", "_22677_",
  "load_slew4983", "load_slew4994", "load_slew5033", "load_slew5083", "load_slew6268",
  "load_slew6295", "rebuffer1991", "rebuffer2029", "rebuffer2031", "rebuffer2136",
  "rebuffer2137", "rebuffer2138", "rebuffer2139", "rebuffer2140", "rebuffer2462",
  "rebuffer2504", "rebuffer2505", "rebuffer2506", "rebuffer2565", "rebuffer2566",
  "rebuffer2568", "rebuffer2570", "rebuffer2571", "rebuffer2572", "rebuffer2613",
  "rebuffer2614", "rebuffer2615", "rebuffer3572", "rebuffer3573", "rebuffer3575",
  "rebuffer3773", "rebuffer5775", "rebuffer5776", "rebuffer5777", "rebuffer5778",
  "rebuffer5779", "rebuffer5780", "rebuffer5781", "rebuffer5782", "rebuffer5783",
  "rebuffer5784", "remap5553", "remap5554", "remap5555", "remap5556", "remap5627",
  "remap5650",
]
reason = "release 1.1's function adds ERASED_SLOTS: new flops of the erased-slot count and the widened sys status word, with leaf buffers of their own, and the read multiplexer's cone replaced"

# ECO SIZE
# On release 1.9's base layout the ECO run adds 304 cells in its patch (the copied cones,
# 32 flops, three clock leaves, scan enable cells and repair buffers on new and
# changed nets) and three repair buffers on the routed design, 307 in
# all (run 18). The goal follows that run, as runs 15 to 17 took theirs (326, 335 and
# 338).
[[goal]]
figure = "cells_added"
max = 307

[[goal]]
figure = "cells_moved"
max = 0
