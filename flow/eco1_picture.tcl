source flow/settings.tcl
source flow/eco1_settings.tcl
if {![gui::enabled]} { error "marking the new cells needs the GUI" }
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $build_dir/final.def
source $build_dir/cones.tcl

# NEW CELLS
# Cells that release 1.0 did not have are highlighted: the copied cones, new flops, clock
# leaves and repair buffers.
set block [ord::get_db_block]
set release [dict create]
set file [open $build_dir/patch_release_cells.txt]
foreach name [split [read $file] \n] { dict set release $name 1 }
close $file
set new {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" && ![string match CORE_* [[$inst getMaster] getType]]} continue
  if {[string match *FILL* [[$inst getMaster] getName]] || [string match *fill* [[$inst getMaster] getName]]} continue
  if {![dict exists $release [$inst getName]]} { lappend new $inst }
}
puts "picture: [llength $new] new cells"
foreach inst $new { gui::highlight_inst [$inst getName] 0 }

set options [list {Instances/Physical/* false} {Nets/Power false} {Nets/Ground false} {Layers/* false} {Nets/* false}]
set display [concat {*}[lmap option $options { list -display_option $option }]]
set dbu [$block getDbUnitsPerMicron]

# A closer view of the area that holds the new cells, then the whole die.
set xs [lmap inst $new { lindex [$inst getLocation] 0 }]
set ys [lmap inst $new { lindex [$inst getLocation] 1 }]
set margin [expr {50 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
save_image -area $area -resolution 0.5 {*}$display $report_dir/eco1_detail.png
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -resolution 2.0 {*}$display $report_dir/eco1.png
exit
