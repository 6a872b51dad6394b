source flow/settings.tcl
if {![gui::enabled]} { error "marking the changed nets needs the GUI" }
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $build_dir/final.def
set block [ord::get_db_block]

# CHANGED NETS AND THE SPARE IN USE
set file [open $build_dir/changed_nets.txt]
set changed [lsearch -all -inline -not -exact [split [read $file] \n] {}]
close $file
set xs {}
set ys {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no changed net $name" }
  gui::highlight_net $name 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
foreach name $spares_in_use { gui::highlight_inst $name 1 }

set options [list {Instances/Physical/* false} {Nets/* false}]
set display [concat {*}[lmap option $options { list -display_option $option }]]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {30 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
save_image -area $area -resolution 0.1 {*}$display $report_dir/eco2_detail.png
exit
