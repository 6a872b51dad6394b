source flow/settings.tcl
source $::env(GRADE_SETTINGS)
if {![gui::enabled]} { error "marking the new cells needs the GUI" }
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $build_dir/final.def

# NEW CELLS
# Cells that release 1.4 did not have are highlighted: retiming flops, copied gates, leaf
# buffers and repair buffers.
set block [ord::get_db_block]
set release [dict create]
set file [open $build_dir/patch_release_cells.txt]
foreach name [split [read $file] \n] { dict set release $name 1 }
close $file
set new {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *fill* $master] || [string match *decap* $master] || [string match *tap* $master]} continue
  if {![dict exists $release [$inst getName]]} { lappend new $inst }
}
puts "picture: [llength $new] new cells"
if {[llength $new] == 0} { error "no new cell found" }
foreach inst $new { gui::highlight_inst [$inst getName] 0 }

set options [list {Instances/Physical/* false} {Nets/Power false} {Nets/Ground false} {Layers/* false} {Nets/* false}]
set display [concat {*}[lmap option $options { list -display_option $option }]]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -resolution 2.0 {*}$display $report_dir/eco3.png
exit
