source flow/settings.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $build_dir/$stage.def

# Cells and macros only: the grid, wires, taps and fill would hide them. The routed
# layout also shows its signal and clock wires.
set options [list {Instances/Physical/* false} {Nets/Power false} {Nets/Ground false}]
if {$stage ne "final"} {
  lappend options {Layers/* false} {Nets/* false}
}
save_image -resolution 2.0 {*}[concat {*}[lmap option $options { list -display_option $option }]] \
  $report_dir/$stage.png
