source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads
read_db $build_dir/floorplan.odb

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $power_net -inst_pattern {.*u_macro} -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -inst_pattern {.*u_macro} -pin_pattern {^vssd1$}
global_connect

# STRAP PHASE
# Turned upright, each macro has its met4 ring bars running west to east: VDD 5.63 um and
# VSS 2.23 um below its top edge. The met5 pairs are laid over the top bars of the first
# bank, and the macro rows stand a whole number of pitches apart.
set block [ord::get_db_block]
set reference NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  if {$reference eq "NULL" || [[$inst getBBox] yMax] > [[$reference getBBox] yMax]} { set reference $inst }
}
set transform [$reference getTransform]
set bar_top 0
foreach mpin [[[$reference getMaster] findMTerm vccd1] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] ne "met4"} continue
    set rect [$box getBox]
    $transform apply $rect
    set bar_top [expr {max($bar_top, [$rect yMax])}]
  }
}
set bar_centre [expr {[ord::dbu_to_microns $bar_top] - 0.87}]
set core_lly [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set met5_offset [expr {fmod($bar_centre - $core_lly, $met5_pitch)}]

# CORE GRID
set_voltage_domain -name CORE -power $power_net -ground $ground_net
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $strap_width -spacing $strap_spacing \
  -pitch $met5_pitch -offset [format %.3f $met5_offset] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# SUPPLY PINS
# The met5 straps are fed only at their west and east ends, where the block meets the
# chip's grid; a pin along the whole strap would hide the drop across the block.
set die [$block getDieArea]
set pin_length [ord::microns_to_dbu $strap_width]
foreach name [list $power_net $ground_net] {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
      if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} continue
      foreach x [list [$die xMin] [expr {[$die xMax] - $pin_length}]] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$wire getTechLayer] $x [$wire yMin] [expr {$x + $pin_length}] [$wire yMax]
        $bpin setPlacementStatus FIRM
      }
    }
  }
}

check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $build_dir/power.odb
write_def $build_dir/power.def
