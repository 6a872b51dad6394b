# RELEASE 1.1 ECO
# The ECO starts from the final layout of release 1.0 and keeps its kit copies.
set eco_start_dir [expr {[info exists ::env(ECO_START_DIR)] ? $::env(ECO_START_DIR) : "build/gansu_rdc"}]
set macro_lef $eco_start_dir/kit/$macro_master.lef
set macro_lib $eco_start_dir/kit/${macro_master}_TT_1p8V_25C.lib
set eco_chain_of_clock {clk_sys 6 clk_ring 7}   ;# new flops join the end of these chains
set eco_clock_pin_slew_ps 150.0          ;# the clocks limit at tt
