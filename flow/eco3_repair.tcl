source flow/settings.tcl
source flow/eco3_settings.tcl
set_thread_count $threads

# REPAIR WITH THE ROUTED PARASITICS
# The first route is extracted as sign-off extracts it and repaired once more. Every cell
# and every net of release 1.4 is held; new cells may grow, and new buffers go on new nets
# or isolate the new loads of a release net.
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $build_dir/route.def
source flow/eco1_connect.tcl
set corners [dict create {*}$eco_corners]
dict set rc_scales nom {1.0 1.0}
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_routing_layers -signal $eco_signal_layers
set_dont_use $dont_use
source flow/padding.tcl
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build_dir/route_spef/$corner.spef
}
set block [ord::get_db_block]

set release [dict create]
set file [open $build_dir/patch_release_cells.txt]
foreach name [split [read $file] \n] {
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { dict set release $name [list [[$inst getMaster] getName]] }
}
close $file

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Every cell that is in place stays there: the room of the patch stage takes new buffers.
set pins_before [dict create]
set cells_before [dict create]
set settled [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { dict set pins_before [$net getName] [net_pins $net] }
}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $release [$inst getName]]} { dict set settled [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]] }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
set fill_removed {}
source flow/eco3_room.tcl
fill_index
wire_index

source flow/eco_state.tcl
lassign [eco_state] setup hold slews capacitances fanouts
puts [format "repair before: setup %.3f ns, hold %.3f ns, %d slew, %d capacitance, %d fanout violations" $setup $hold $slews $capacitances $fanouts]
set before [list $setup $hold $slews $capacitances $fanouts]

# ISOLATION
# A release net of the patch stage's release cells that takes new loads and breaks a
# limit keeps its own loads; the new ones move behind a buffer beside its driver.
set release_nets [dict create]
set file [open $build_dir/patch_release_nets.txt]
foreach line [split [read $file] \n] {
  if {$line ne ""} { dict set release_nets [lindex $line 0] [lrange $line 1 end] }
}
close $file
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set text [sta::redirect_string_end]
set isolated {}
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)} $line -> name]} continue
  set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
  if {$net eq "NULL" || [$net getName] in $isolated || ![dict exists $release_nets [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![dict exists $release [[$driver getInst] getName]]} continue
  set old_pins [dict get $release_nets [$net getName]]
  set new_loads {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal] && $pin ni $old_pins} { lappend new_loads $pin }
  }
  if {![llength $new_loads]} continue
  lassign [pin_centre $driver] x y
  insert_buffer -buffer_cell $eco_isolation_buffer -load_pins [get_pins $new_loads] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco3_isolation_routed -net_name eco3_isolation_routed_net
  lappend isolated [$net getName]
  puts "isolation buffer on [$net getName]: [llength $new_loads] new loads"
}

# Release cells and release nets are held.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $release_nets [$net getName]] && [$net getName] ni $isolated} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]]} { $inst setDoNotTouch 1 }
}

if {$slews || $capacitances || $fanouts} {
  repair_design
}
lassign [eco_state] setup hold
if {$setup < 0} { repair_timing -setup }
if {$hold < $eco_hold_margin} { repair_timing -hold -hold_margin $eco_hold_margin }
legalize

lassign [eco_state] setup hold slews capacitances fanouts
puts [format "repair after: setup %.3f ns, hold %.3f ns, %d slew, %d capacitance, %d fanout violations" $setup $hold $slews $capacitances $fanouts]
set file [open $report_dir/eco3_repair.rpt w]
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
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} { dict set repaired $name 1 }
}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set repaired [$net getName] 1 }
  }
}
set repaired [lsort [dict keys $repaired]]
foreach name $repaired {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts $file "cells added $added, resized $resized, fill removed [llength $fill_removed], nets to route again [llength $repaired]"
close $file
puts "repair: $added cells added, $resized resized, [llength $repaired] nets to route again"

foreach net $held { $net setDoNotTouch 0 }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
set file [open $build_dir/repair_nets.txt w]
puts $file [join $repaired \n]
close $file
write_def $build_dir/repair.def
