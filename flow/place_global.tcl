source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads
read_db $build_dir/power.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

source flow/scan_swap.tcl
if {[info exists spare_cells]} { source flow/spares.tcl }
global_connect

# GLOBAL PLACEMENT
# The spine carries the write bus and the clocks to every port 0, and the margins north
# and south of the stack are far from the data flow. Partial blockages keep the global
# placer from filling them, so the logic spreads west. They go again before
# legalization, which would count the taps under them as faults.
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre [expr {([$core yMin] + [$core yMax]) / 2}]
set west [$core xMax]
set east [$core xMin]
set spine_south [$core yMin]
set spine_north [$core yMax]
set stack_south [$core yMax]
set stack_north [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set box [$inst getBBox]
  set west [expr {min($west, [$box xMin])}]
  set east [expr {max($east, [$box xMax])}]
  set stack_south [expr {min($stack_south, [$box yMin])}]
  set stack_north [expr {max($stack_north, [$box yMax])}]
  if {[$box yMin] > $centre} {
    set spine_north [expr {min($spine_north, [$box yMin])}]
  } else {
    set spine_south [expr {max($spine_south, [$box yMax])}]
  }
}
set guides {}
foreach {y1 y2 density} [list $spine_south $spine_north $spine_density \
  $stack_north [$core yMax] $margin_density [$core yMin] $stack_south $margin_density] {
  lappend guides [create_blockage -max_density $density -region [lmap value [list $west $y1 $east $y2] {
    ord::dbu_to_microns $value
  }]]
}

# Routability mode may fill bins up to 0.99 to make room elsewhere, so it stays off and
# the density setting keeps the room.
global_placement -timing_driven -density $place_density -random_seed $seed
foreach guide $guides {
  odb::dbBlockage_destroy $guide
}

write_db $build_dir/global_place.odb
write_def $build_dir/global_place.def
