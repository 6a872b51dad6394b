# RELEASE 1.4 METAL-ONLY CHANGE
# The change starts from release 1.3's final layout and keeps its kit copies and the
# low-power build's settings.
source flow/lp_settings.tcl
set eco_start_dir [expr {[info exists ::env(ECO_START_DIR)] ? $::env(ECO_START_DIR) : "build/gansu_rdc_lp"}]
set macro_lef $eco_start_dir/kit/$macro_master.lef
set macro_lib $eco_start_dir/kit/${macro_master}_TT_1p8V_25C.lib

set eco_gate u_gate_read.u_cell
set eco_request_inputs {u_buffer_read.u_toggle_sync.q u_buffer_read.toggle_seen}
set eco_read_enable u_registers.sys_control_bit
set eco_new_net read_request_enabled
set eco_and_master sky130_fd_sc_hd__a21o_1       ;# B1 left on the tie net, so X = A1 & A2
set eco_long_wire 600.0          ;# um, Manhattan; a longer connection stops the stage for a repeater pair
set eco_signal_layers met1-met3
set spares_in_use {spare_east_03_a21o_a}   ;# the floorplan check holds the rest of the groups free
