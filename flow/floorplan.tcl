source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads

read_verilog $build_dir/synth.v
link_design $design
read_sdc $func_sdc

# OUTLINE
# Die and core are the frozen figures. The starting utilization follows from the netlist.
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
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]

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
puts $file [format "start utilization  %8.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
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
