# FLOORPLAN
# Pins as release 1.0 placed them. Outline, macros, rows, taps and grid come from the
# same scripts and settings, and the floorplan check compares the macros with release 1.0.
set pin_reference build/gansu_rdc/floorplan.def
set footprint_reference [expr {[info exists ::env(FOOTPRINT_REFERENCE)] ? $::env(FOOTPRINT_REFERENCE) : "build/gansu_rdc/floorplan.def"}]

# SPARE CELLS
# One group of spare gates, by master and count. Each group also gets one tie cell whose
# low output holds every input of the group.
set spare_cells {
  sky130_fd_sc_hd__nand2_1 2
  sky130_fd_sc_hd__nor2_1 2
  sky130_fd_sc_hd__inv_2 2
  sky130_fd_sc_hd__mux2_1 1
  sky130_fd_sc_hd__a21o_1 1
  sky130_fd_sc_hd__sdfxtp_1 2
}
set spare_tie sky130_fd_sc_hd__conb_1
set spare_share 0.015            ;# spare cells over the cells of the synthesized netlist
set spare_rows 2                 ;# placement rows that one group takes
set spare_clearance 50.0         ;# um, from the core's centre line and from every signal pin

# CLOCK TRUNK
# The read side's registers hang on clones of this gate, one for each group on the
# clk_sys chain, in place of the group's branch buffer.
set sys_read_gate u_gate_read.u_cell
set sys_chain_step 900.0
# About 80 write-region flops are placed between the macro rows here. With 1,800 um steps
# they hang on the east strip's tree, which then spans 1,100 um in five levels and set the
# balance target to 3.73 ns at ss. With 1,200 um steps they get a branch of their own,
# whose buffer stands at its sinks' mean x: at the stage's place, 600 um east of most
# of them, that tree took five levels and set the target to 3.50 ns.
set spine_step 1200.0
set spine_branch_at_sinks 1

# REPAIR
# As for the fast grade, hold is repaired to 0.15 ns on estimates and to 0.12 ns on the
# routed design, for the aim of 0.1 ns at ff in sign-off.
set hold_margin 0.15
set eco_hold_margin 0.12
