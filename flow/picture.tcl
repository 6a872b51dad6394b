source flow/settings.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $build_dir/$stage.def

# Cells and macros only: the grid, wires, taps and fill would hide them.
save_image -resolution 2.0 \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  $report_dir/$stage.png
