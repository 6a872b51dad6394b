source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads

read_verilog $build_dir/synth.v
link_design $design
read_sdc $func_sdc

# OUTLINE
# The core is sized from the synthesized cells and the macros; the die keeps the aspect ratio.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {2 * $aspect * $core_margin_y - 2 * $core_margin_x}]
set core_height [expr {(-$b + sqrt($b * $b + 4 * $aspect * $core_target)) / (2 * $aspect)}]
set core_width [expr {$core_target / $core_height}]
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl

set file [open $report_dir/floorplan.rpt w]
puts $file [format "cell area          %12.1f um2" $cell_area]
puts $file [format "macro area         %12.1f um2" $macro_area]
puts $file [format "core               %8.2f x %8.2f um" $core_width $core_height]
puts $file [format "die                %8.2f x %8.2f um" $die_width $die_height]
puts $file [format "die aspect ratio   %8.4f" [expr {$die_width / $die_height}]]
puts $file [format "utilization        %8.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $file

# MACROS
source flow/macros.tcl

# ROWS AND TAPS
# Rows are cut a halo away from every macro, and each piece keeps a tap.
tapcell -tapcell_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
source flow/pins.tcl

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
