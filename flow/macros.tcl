# MACRO STACK
# In name order, the first four macros (banks 0 to 3) form the north row and the next four
# the south row, west to east. The stack stands against the east strip, and the spine runs
# along the core's centre line.
set block [ord::get_db_block]
set macros [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  $inst getName
}]]
if {[llength $macros] != 8} { error "[llength $macros] macros of $macro_master, not 8" }
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# Column pitch in whole sites, so every macro starts on the site grid.
set column_pitch [expr {ceil(($macro_width + $column_channel) / $site_width) * $site_width}]
set stack_width [expr {3 * $column_pitch + $macro_width}]
set stack_east [expr {$core_urx - $east_strip}]
set stack_west [expr {$core_llx + floor(($stack_east - $stack_width - $core_llx) / $site_width) * $site_width}]

# North row on the met3 track phase, south row a whole number of met5 pitches lower, so
# the top ring bars of both rows lie under the same met5 straps.
set centre_y [expr {($core_lly + $core_ury) / 2.0}]
set north_y [expr {$centre_y + $spine_width / 2.0}]
set north_y [expr {round(($north_y - $macro_track_phase) / $macro_track_pitch) * $macro_track_pitch + $macro_track_phase}]
set row_pitch [expr {round(($spine_width + $macro_height) / $met5_pitch) * $met5_pitch}]
set south_y [expr {$north_y - $row_pitch}]

foreach name $macros bank {0 1 2 3 4 5 6 7} {
  set column [expr {$bank % 4}]
  set x [expr {$stack_west + $column * $column_pitch}]
  if {$bank < 4} {
    set y $north_y
    set orientation $north_orientation
  } else {
    set y $south_y
    set orientation $south_orientation
  }
  place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set halo [ord::microns_to_dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# CHANNELS
# The channels between columns carry the write and read buses. Soft blockages keep the
# global placer out and leave room for repair buffers.
set stack_south $south_y
set stack_north [expr {$north_y + $macro_height}]
for {set column 0} {$column < 3} {incr column} {
  set x1 [expr {$stack_west + $column * $column_pitch + $macro_width}]
  set x2 [expr {$stack_west + ($column + 1) * $column_pitch}]
  create_blockage -region [list $x1 $stack_south $x2 $stack_north] -soft
}
