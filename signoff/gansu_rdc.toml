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
