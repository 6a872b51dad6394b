source flow/settings.tcl
set_thread_count $threads
read_db $build_dir/route.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
source flow/padding.tcl

# PARASITICS OF THE ROUTED DESIGN
# Extracted from the routed DEF as sign-off extracts, so that the repair sees what
# sign-off will see.
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build_dir/route_spef/$corner.spef
}
set stage eco_before
set parasitics_source {extracted from the routed DEF, before the ECO}
source flow/corner_report.tcl

# WHAT IS LEFT
source flow/eco_state.tcl
set before [eco_state]
lassign $before setup_before hold_before slews capacitances fanouts
set case_slews [case_net_slews]
set slews [expr {$slews + $case_slews}]
lset before 2 $slews

set placed [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REPAIR
# Each repair runs only on a real miss, so that a design with nothing left is not
# touched. Cells that are neither new nor resized keep their places.
global_route -start_incremental
if {$case_slews} {
  unset_case_analysis [get_ports $mode_ports]
  repair_design
  read_sdc $func_sdc
} elseif {$slews || $capacitances || $fanouts} {
  repair_design
}
if {$setup_before < 0} {
  repair_timing -setup
}
if {$hold_before < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin
}

# CLOCK LEAVES
# Sign-off judges clock pin slew at tt, which this stage does not load. Its slowest loaded
# corner is ss, where a leaf's slew is about 1.6 times that at tt, so a leaf buffer whose
# sinks see more than clock_leaf_slew_ss there takes the next larger clock buffer.
set leaf_upsized 0
if {$clock_leaf_slew_ss ne ""} {
  set next_size {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  foreach net [get_nets clknet_leaf_*] {
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst <= $clock_leaf_slew_ss} continue
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
    set master [get_property [get_lib_cells -of_objects $driver] name]
    if {![dict exists $next_size $master]} continue
    replace_cell $driver [dict get $next_size $master]
    incr leaf_upsized
  }
  puts "eco: $leaf_upsized clock leaf buffers upsized for slew"
}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set changed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  if {![dict exists $placed $name] || [dict get $placed $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed $inst
  }
}
set removed 0
foreach name [dict keys $placed] {
  if {[[ord::get_db_block] findInst $name] eq "NULL"} { incr removed }
}

# The wires of every net on a new, resized or moved cell are routed again.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts [format "eco: %d cells new, resized or moved, %d removed, %d nets to route again" [llength $changed] $removed [dict size $nets]]

if {[llength $changed] || $removed} {
  # ROUTE AGAIN
  # Antennas are repaired only on what the new routes break, a round at a time.
  global_connect
  set round 0
  while 1 {
    file delete $report_dir/eco_drc.rpt
    detailed_route -output_drc $report_dir/eco_drc.rpt -or_seed $seed -verbose 1
    set violations 0
    if {[file exists $report_dir/eco_drc.rpt]} {
      set violations [regexp -all -line {^violation type} [read [open $report_dir/eco_drc.rpt]]]
    }
    set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
    puts "eco route round $round: $violations violations, $antennas antenna violations"
    if {$violations || !$antennas || [incr round] > 2} break
    global_route -start_incremental
    repair_antennas $diode_cell -ratio_margin 30
    detailed_placement
    global_route -end_incremental
    global_connect
  }
  if {$violations || $antennas} {
    write_db $build_dir/eco_failed.odb
    error "the ECO route left $violations violations and $antennas antenna violations"
  }
} else {
  puts "eco: nothing left to repair, the routed design is unchanged"
}
write_db $build_dir/eco.odb
write_def $build_dir/eco.def

# The finish stage reports the state after the ECO, from a new extraction.
set file [open $report_dir/eco_before.txt w]
puts $file [list {*}$before [llength $changed] $removed]
close $file
