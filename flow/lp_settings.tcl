# FLOORPLAN
# Pins as release 1.0 placed them. Outline, macros, rows, taps and grid come from the
# same scripts and settings, and the floorplan check compares the macros with release 1.0.
set pin_reference build/gansu_rdc/floorplan.def
set footprint_reference [expr {[info exists ::env(FOOTPRINT_REFERENCE)] ? $::env(FOOTPRINT_REFERENCE) : "build/gansu_rdc/floorplan.def"}]

# CLOCK TRUNK
# The read side's registers hang on clones of this gate, one for each group on the
# clk_sys chain, in place of the group's branch buffer.
set sys_read_gate u_gate_read.u_cell
set sys_chain_step 900.0

# REPAIR
# As for the fast grade, hold is repaired to 0.15 ns on estimates and to 0.12 ns on the
# routed design, for the aim of 0.1 ns at ff in sign-off.
set hold_margin 0.15
set eco_hold_margin 0.12
