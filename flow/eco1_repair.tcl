source flow/settings.tcl
source flow/eco1_settings.tcl
set_thread_count $threads

# REPAIR WITH THE ROUTED PARASITICS
# Placement estimates read some new nets far shorter than the router made them, so the
# routed ECO layout is extracted as sign-off extracts it and repaired once more. Only new
# cells and nets may change.
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $build_dir/route.def
source flow/eco1_connect.tcl
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
source flow/padding.tcl
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build_dir/route_spef/$corner.spef
}
set block [ord::get_db_block]

set release [dict create]
set file [open $build_dir/patch_release_cells.txt]
foreach name [split [read $file] \n] { if {$name ne ""} { dict set release $name 1 } }
close $file
set changed [dict create]
set file [open $build_dir/changed_nets.txt]
foreach name [split [read $file] \n] { if {$name ne ""} { dict set changed $name 1 } }
close $file

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}

# Release cells and the nets that the ECO did not change are held; every existing cell
# stays where it is.
set pins_before [dict create]
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
  if {![dict exists $changed [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set cells_before [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $release [$inst getName]]} continue
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# The scan enable nets sit under case analysis in the functional mode, so their slew is
# counted, and repaired, with the mode ports free: a new enable buffer on a release
# enable net can take that net over its limit.
source flow/eco_state.tcl
lassign [eco_state] setup hold slews capacitances fanouts
set case_slews [case_net_slews]
set slews [expr {$slews + $case_slews}]
puts [format "repair before: setup %.3f ns, hold %.3f ns, %d slew (%d on case nets), %d capacitance, %d fanout violations" $setup $hold $slews $case_slews $capacitances $fanouts]
set before [list $setup $hold $slews $capacitances $fanouts]

# Fill gives way to the new buffers.
remove_fillers
if {$case_slews} {
  unset_case_analysis [get_ports $mode_ports]
  repair_design
  read_sdc $func_sdc
} elseif {$slews || $capacitances || $fanouts} {
  repair_design
}
if {$setup < 0} { repair_timing -setup }
if {$hold < 0} { repair_timing -hold -hold_margin 0 }
detailed_placement

lassign [eco_state] setup hold slews capacitances fanouts
set slews [expr {$slews + [case_net_slews]}]
puts [format "repair after: setup %.3f ns, hold %.3f ns, %d slew, %d capacitance, %d fanout violations" $setup $hold $slews $capacitances $fanouts]
set file [open $report_dir/eco1_repair.rpt w]
puts $file [format "%-24s %10s %10s" "" before after]
foreach label {"setup WNS (ns)" "hold WNS (ns)" "slew violations" "capacitance violations" "fanout violations"} old $before new [list $setup $hold $slews $capacitances $fanouts] {
  puts $file [format "%-24s %10s %10s" $label [expr {[string is integer $old] ? $old : [format %.3f $old]}] [expr {[string is integer $new] ? $new : [format %.3f $new]}]]
}

# Nets whose pins changed, or that reach a new, resized or moved cell, lose their wires
# for the route that follows.
set added 0
set resized 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    lappend touched $inst
    puts $file "added $name [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $cells_before $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    lappend touched $inst
    puts $file "resized $name $master -> [[$inst getMaster] getName]"
  } elseif {$location ne [$inst getLocation]} {
    lappend touched $inst
    puts $file "moved $name"
  }
}
set repaired [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set repaired $name 1
  }
}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set repaired [$net getName] 1 }
  }
}
set repaired [dict keys $repaired]
foreach name $repaired {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts $file "cells added $added, resized $resized, nets to route again [llength $repaired]"
close $file
puts "repair: $added cells added, $resized resized, [llength $repaired] nets to route again"

foreach net $held { $net setDoNotTouch 0 }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach inst $locked { $inst setPlacementStatus PLACED }
set file [open $build_dir/repair_nets.txt w]
puts $file [join [lsort $repaired] \n]
close $file
write_def $build_dir/repair.def
