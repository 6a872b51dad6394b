# CONSTRAINTS
set func_sdc constraints/gansu_rdc_fast_func.sdc

# FLOORPLAN
# Pins as release 1.0 placed them. Outline, macros, rows, taps and grid come from the
# same scripts and settings, and the floorplan check compares the macros with release 1.0.
set pin_reference build/gansu_rdc/floorplan.def
