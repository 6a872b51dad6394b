# RELEASE 1.5 FUNCTIONAL ECO
# The change starts from release 1.4's final layout and keeps its kit copies and the
# low-power build's settings.
source flow/lp_settings.tcl
set eco_start_dir [expr {[info exists ::env(ECO_START_DIR)] ? $::env(ECO_START_DIR) : "build/gansu_rdc_eco2"}]
set macro_lef build/gansu_rdc_lp/kit/$macro_master.lef
set macro_lib build/gansu_rdc_lp/kit/${macro_master}_TT_1p8V_25C.lib
