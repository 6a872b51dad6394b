# CONSTRAINTS
set func_sdc constraints/gansu_rdc_fast_func.sdc

# FLOORPLAN
# Pins as release 1.0 placed them. Outline, macros, rows, taps and grid come from the
# same scripts and settings, and the floorplan check compares the macros with release 1.0.
set pin_reference build/gansu_rdc/floorplan.def

# The floorplan check (scripts/check_floorplan.tcl) compares every macro's origin and
# orientation and every pin's shapes and layers with this DEF of release 1.0; sign-off
# names the release's final.def in FOOTPRINT_REFERENCE. No stage reads it.
set footprint_reference [expr {[info exists ::env(FOOTPRINT_REFERENCE)] ? $::env(FOOTPRINT_REFERENCE) : "build/gansu_rdc/floorplan.def"}]

# CLOCK TRUNK
# About 50 write-region flops are placed between the macro rows in this grade. With
# 1,800 um steps they hang on the east strip's tree, which then spans 1,000 um in six
# levels and set the balance target to 3.67 ns at ss. With 1,200 um steps they get a
# branch of their own.
set spine_step 1200.0

# REPAIR
# Release 1.0's margins left the ADC input path at +0.093 ns of hold at ff in sign-off,
# under the grade's aim of 0.1 ns. The flow repairs hold to 0.15 ns on estimates and to
# 0.12 ns on the routed design.
set hold_margin 0.15
set eco_hold_margin 0.12

# The grade aims at 135 ps of clock pin slew at tt. The worst leaves of run 16 saw 1.58
# times their tt slew at ss (0.237 ns against 0.150 ns), so the ECO upsizes leaves above
# 0.213 ns at ss.
set clock_leaf_slew_ss 0.213
