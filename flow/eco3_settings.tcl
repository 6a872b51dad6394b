# RELEASE 1.5 FUNCTIONAL ECO
# The change starts from release 1.4's final layout and keeps its kit copies and the
# low-power build's settings.
source flow/lp_settings.tcl
set eco_start_dir [expr {[info exists ::env(ECO_START_DIR)] ? $::env(ECO_START_DIR) : "build/gansu_rdc_eco2"}]
set macro_lef build/gansu_rdc_lp/kit/$macro_master.lef
set macro_lib build/gansu_rdc_lp/kit/${macro_master}_TT_1p8V_25C.lib
set spares_in_use {spare_east_03_a21o_a}   ;# still in use; the floorplan check holds the rest free

# PATCH
set eco_corners {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set typical_corner_name tt_025C_1v80
set eco_signal_layers met1-met3
set eco_chain_of_clock {clk_smp {0 1 2 3 4 5} clk_sys 6 clk_ring 7}   ;# new flops join the end of a chain of their clock
set eco_cells_added_limit 200
set eco_patch_hold_margin 0.15
# A group of new sinks joins a free leaf only where that leaf's estimated clock-pin slew
# at tt stays at the aim and grows by a few picoseconds; elsewhere it gets a leaf buffer.
set eco_clock_pin_slew_ps 135.0
set eco_leaf_slew_growth_ps 3.0
set eco_group_new_loads 2         ;# new loads that one leaf of a reset tree may take
# New leaves take smaller clusters than the tree builder's 30, since the release leaves
# beside them have some 7 ps of clock-pin slew left at tt.
set eco_leaf_cluster_size 12
set room_far_um 30.0              ;# a new cell placed further than this from its first place is noted
set room_reach_um 300.0           ;# farthest that a new cell may go to find room
set eco_access_moves 10           ;# new cells that the route may move for pin access
set eco_isolation_buffer sky130_fd_sc_hd__buf_4
set eco_isolation_slew_ns 0.6       ;# estimated slew at ss on a release net that takes new loads, over which they are isolated
# Long clock wires on these layers are held a track wider on each side in the route, so
# that new wires keep off them (34 fF of coupling on a clk_write chain net without it).
set eco_clock_clear_layers {met2 met3}
set eco_clock_clear_length_um 20.0
