# TIMING CORNERS
# Setup is closed at the slow corner with maximum wire RC and hold at both corners. The
# SRAM has a typical view only, so both corners read it, derated by the constraints.
define_corners {*}[dict keys $corners]
foreach corner [dict keys $corners] {
  read_liberty -corner $corner $cell_dir/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty -corner $corner $macro_lib
}

# WIRE ESTIMATES
# The platform's layer values are nominal. Each corner scales them by the spread of the
# kit's maximum and minimum extraction rules against nominal (met1 and met3 tables), and
# takes its wire values from its own layers.
source $platform_dir/setRC.tcl
set rc_file [open $platform_dir/setRC.tcl]
set rc_lines [split [read $rc_file] \n]
close $rc_file
dict for {corner rc} $corners {
  lassign [dict get $rc_scales $rc] resistance_scale capacitance_scale
  foreach line $rc_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command words]} continue
    set scaled {}
    set option ""
    foreach word $words {
      if {$option eq "-resistance"} { set word [expr {$word * $resistance_scale}] }
      if {$option eq "-capacitance"} { set word [expr {$word * $capacitance_scale}] }
      lappend scaled $word
      set option $word
    }
    $command -corner $corner {*}$scaled
  }
}
