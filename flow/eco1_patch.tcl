source flow/settings.tcl
source flow/eco1_settings.tcl
set_thread_count $threads
read_db $eco_start_dir/final.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
source flow/padding.tcl
source $build_dir/cones.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# RELEASE STATE
# Every cell of release 1.0 with its master and place, to lock them and to report what
# the ECO changed. Fill is taken out first and placed again at the end.
remove_fillers
set release [dict create]
foreach inst [$block getInsts] {
  dict set release [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set file [open $build_dir/patch_release_cells.txt w]
puts $file [join [lsort [dict keys $release]] \n]
close $file
set release_nets [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  dict set release_nets [$net getName] [lsort $pins]
}

# Release names keep the netlist's escaped brackets, and new ones follow them, so that
# the netlist writer gives every name as one escaped identifier.
proc layout_name {name} {
  string map [list "\[" "\\\[" "\]" "\\\]"] $name
}

# The layout net behind a reference of the cone file: a new net, or the net that a
# register, port or macro pin of release 1.0 drives.
proc layout_net {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    new {
      set name [layout_name $name]
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
      return $net
    }
    register - macro {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "no instance $name in the release layout" }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco1_[string map {. _ [ _ ] _ $ _} $name]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    port {
      # An input that release 1.0 buffers at its pin is taken after the buffer, which the
      # repair may have made a clock buffer (clkbuf_2 on sb_ready in release 1.8's base).
      set net [[$block findBTerm $name] getNet]
      if {$net eq "NULL"} { error "port $name has no net" }
      set iterms [$net getITerms]
      if {[llength $iterms] == 1} {
        set buffer [[lindex $iterms 0] getInst]
        if {[regexp {__(clk)?buf_[0-9]+$} [[$buffer getMaster] getName]]} { set net [[$buffer findITerm X] getNet] }
      }
      return $net
    }
  }
  error "unknown reference $reference"
}

# NEW CELLS
# New registers take their scan twins at once, under their register names.
set new_cells {}
set new_flops [dict create]
foreach entry $eco_new_registers {
  lassign $entry name master pins clock
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} $master -> kind drive]} {
    error "no scan twin for $master ($name)"
  }
  set name [layout_name $name]
  set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__s${kind}_$drive] $name]
  dict set new_flops $name $clock
  lappend new_cells $inst
}
foreach entry $eco_gates {
  lassign $entry name master pins
  lappend new_cells [odb::dbInst_create $block [$db findMaster $master] $name]
}
set like_pins {}
foreach entry [concat $eco_new_registers $eco_gates] {
  lassign $entry name master pins
  set inst [$block findInst [layout_name $name]]
  dict for {pin reference} $pins {
    if {[lindex $reference 0] eq "like"} {
      lappend like_pins $inst $pin [lindex $reference 1]
      continue
    }
    [$inst findITerm $pin] connect [layout_net $reference]
  }
}

# CHANGED REGISTERS
# Each changed input takes the new cone; the old cone is swept below.
set old_nets {}
foreach entry $eco_changed_registers {
  lassign $entry name pins
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no register $name in the release layout" }
  dict for {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [layout_net $reference]
  }
}

# DEAD GATES
# A release gate, buffer or tie cell whose outputs no longer reach anything is removed,
# and the nets behind it are looked at in turn.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}
set removed {}
while {[llength $old_nets]} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL" || [loads $net]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL" || ![string match CORE* [[$inst getMaster] getType]]} continue
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]]} { set busy 1 }
    }
    if {$busy} continue
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} { lappend old_nets [$input getName] }
    }
    lappend removed [$inst getName]
    foreach iterm [$inst getITerms] {
      set output [$iterm getNet]
      $iterm disconnect
      if {$output ne "NULL" && [$iterm isOutputSignal] && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
    odb::dbInst_destroy $inst
  } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $new_cells] new cells, [llength $removed] release gates removed"

# FIRST PLACES
# Each new cell starts at the mean of the fixed pins that it connects to, new cells with
# none at the mean of its placed neighbours, in a few rounds.
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set placed_new [dict create]
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} continue
        if {![dict exists $release [$cell getName]] && ![dict exists $placed_new [$cell getName]]} continue
        lassign [pin_centre $other] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} continue
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed_new [$inst getName] 1
  }
}
foreach inst $new_cells {
  if {![dict exists $placed_new [$inst getName]]} { error "no place found for [$inst getName]" }
}

# CLOCK WIRES
# The route stage holds the release clock wires as fixed metal, so a new cell under a
# met1 clock wire could have its pins shut in. Those wires are kept out of placement
# near the new cells while they are legalized.
set bucket [expr {200 * $dbu}]
set near [dict create]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      dict set near [expr {$x / $bucket + $i}],[expr {$y / $bucket + $j}] 1
    }
  }
}
set clock_blockages {}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "met1"} continue
    set box [$shape getBox]
    set key [expr {([$box xMin] + [$box xMax]) / 2 / $bucket}],[expr {([$box yMin] + [$box yMax]) / 2 / $bucket}]
    if {![dict exists $near $key]} continue
    lappend clock_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
puts "eco: [llength $clock_blockages] met1 clock wires kept out of placement"

# Release cells stay locked in place while new ones are placed, repaired and legalized.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]] && [$inst getPlacementStatus] ni {LOCKED FIXED COVER}} {
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
proc legalize {} {
  detailed_placement
}
legalize

# RESETS
# A new register takes its reset from the nearest release register with the same reset.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach {inst pin candidates} $like_pins {
  lassign [centre $inst] x y
  set best ""
  set best_distance ""
  foreach name $candidates {
    set other [$block findInst $name]
    if {$other eq "NULL"} continue
    lassign [centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no release register to take [$inst getName]/$pin from" }
  [$inst findITerm $pin] connect [[$best findITerm $pin] getNet]
}

# SCAN
# New flops join the end of their clock's chain, nearest first from the chain's last flop.
set chain_lengths [dict create]
foreach {clock index} $eco_chain_of_clock {
  set members {}
  dict for {name flop_clock} $new_flops {
    if {$flop_clock eq $clock} { lappend members [$block findInst $name] }
  }
  if {![llength $members]} continue

  # Back from the scan output through buffers to the chain's last flop.
  set port [$block findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  set port_load ""
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "scan_out\[$index\] has no driver" }
    set cell [$driver getInst]
    if {[$cell findITerm SCD] ne "NULL"} break
    set port_load [$cell findITerm A]
    set net [$port_load getNet]
  }
  set last $cell
  set last_net $net

  set ordered {}
  set here [centre $last]
  while {[llength $members]} {
    set best ""
    set best_distance ""
    foreach flop $members {
      lassign [centre $flop] x y
      set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    lappend ordered $best
    set members [lsearch -all -inline -not -exact $members $best]
    set here [centre $best]
  }

  set net $last_net
  foreach flop $ordered {
    [$flop findITerm SCD] connect $net
    set net [[$flop findITerm Q] getNet]
  }
  if {$port_load eq ""} {
    $port connect $net
  } else {
    $port_load disconnect
    $port_load connect $net
  }
  puts [format "scan chain %d: %-8s %d flops added after %s" $index $clock [llength $ordered] [$last getName]]
  dict set chain_lengths $index [llength $ordered]
}

# CLOCK LEAVES
# New flops of a clock are grouped within the tree's cluster span. Each group gets a leaf
# buffer of its own, hung on the net that feeds the nearest release leaf of that clock and
# placed beside that leaf, because the release leaves have too little clock-pin slew left
# for more sinks.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    set input [expr {[string match *dlclkp* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set next [$cell findITerm $input]
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $release [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm SCD] eq "NULL"} continue
  set net [$clock_pin getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set leaf [$driver getInst]
  if {![string match *clkbuf* [[$leaf getMaster] getName]]} continue
  dict set leaves [$leaf getName] [clock_root $clock_pin]
}

set span [expr {$tree_cluster_span * $dbu}]
set leaf_index 0
set new_leaves {}
foreach clock [lsort -unique [dict values $new_flops]] {
  set groups {}
  dict for {name flop_clock} $new_flops {
    if {$flop_clock ne $clock} continue
    set flop [$block findInst $name]
    lassign [centre $flop] x y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] gx gy members
      if {abs($gx - $x) + abs($gy - $y) <= $span && [llength $members] < $tree_cluster_size} {
        lappend members $flop
        set count [llength $members]
        set gx [expr {($gx * ($count - 1) + $x) / $count}]
        set gy [expr {($gy * ($count - 1) + $y) / $count}]
        lset groups $index [list $gx $gy $members]
        set joined 1
        break
      }
    }
    if {!$joined} { lappend groups [list $x $y [list $flop]] }
  }

  foreach group $groups {
    lassign $group gx gy members
    set nearest ""
    set nearest_distance ""
    dict for {leaf_name leaf_clock} $leaves {
      if {$leaf_clock ne $clock} continue
      lassign [centre [$block findInst $leaf_name]] x y
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $leaf_name
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} { error "no release leaf of $clock" }
    set leaf [$block findInst $nearest]
    set branch_net [[$leaf findITerm A] getNet]

    set name "eco1_clock_leaf_$leaf_index"
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    set leaf_net [odb::dbNet_create $block "eco1_clock_leaf_net_$leaf_index"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $branch_net
    [$buffer findITerm X] connect $leaf_net
    foreach flop $members { [$flop findITerm CLK] connect $leaf_net }
    # Beside the release leaf, so that the branch net grows by a short stub only.
    lassign [$leaf getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    lappend new_leaves [list $buffer $leaf [llength $members]]

    # The group's scan enable comes from a buffer of its own, fed where the nearest
    # release flop's enable buffer is fed. The enable tree's leaves have too little slew
    # left at ss for eight more loads (run 09).
    set enable_flop ""
    set enable_distance ""
    foreach inst [$block getInsts] {
      if {![dict exists $release [$inst getName]] || [$inst findITerm SCE] eq "NULL"} continue
      lassign [centre $inst] x y
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$enable_flop eq "" || $distance < $enable_distance} {
        set enable_flop $inst
        set enable_distance $distance
      }
    }
    # The repair may end the enable tree with an inverter of a pair: a copy of it on the
    # same input gives the same polarity.
    set enable_driver [[[$enable_flop findITerm SCE] getNet] getFirstOutput]
    if {$enable_driver eq "NULL" || ![string match {*__[bi][un][fv]_*} [[[$enable_driver getInst] getMaster] getName]]} {
      error "the scan enable of [$enable_flop getName] comes from no buffer or inverter"
    }
    set enable_leaf [$enable_driver getInst]
    set enable_buffer [odb::dbInst_create $block [$enable_leaf getMaster] "eco1_scan_enable_$leaf_index"]
    set enable_net [odb::dbNet_create $block "eco1_scan_enable_net_$leaf_index"]
    [$enable_buffer findITerm A] connect [[$enable_leaf findITerm A] getNet]
    [$enable_buffer findITerm [[$enable_driver getMTerm] getName]] connect $enable_net
    foreach flop $members { [$flop findITerm SCE] connect $enable_net }
    $enable_buffer setLocation $gx $gy
    $enable_buffer setPlacementStatus PLACED
    lappend new_cells $enable_buffer
    puts [format "scan enable %s: %s beside %s" [$enable_buffer getName] [[$enable_leaf getMaster] getName] [$enable_leaf getName]]
    puts [format "clock leaf %s: %d %s flops, fed beside %s (%.0f um away)" $name [llength $members] $clock \
      $nearest [expr {$nearest_distance / double($dbu)}]]
    incr leaf_index
  }
}
global_connect
legalize

# LEAF SIZE
# Each new leaf takes the tree buffer whose sink arrival at the slow corner comes
# nearest to that of the release leaf beside it.
estimate_parasitics -placement
proc sink_arrival {leaf} {
  set net [[$leaf findITerm X] getNet]
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival > $worst} { set worst $arrival }
    }
  }
  return $worst
}
foreach entry $new_leaves {
  lassign $entry buffer leaf count
  set target [sink_arrival $leaf]
  set best ""
  set best_gap ""
  foreach master $tree_buffers {
    $buffer swapMaster [$db findMaster $master]
    estimate_parasitics -placement
    set gap [expr {abs([sink_arrival $buffer] - $target)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $master
      set best_gap $gap
    }
  }
  $buffer swapMaster [$db findMaster $best]
  puts [format "clock leaf %s: %s, %.3f ns from the release leaf's sink arrival" [$buffer getName] $best $best_gap]
}
legalize

# REPAIR
# Only new cells may be resized or removed; every release cell is held as it is. Hold is
# repaired only where it is missed: release paths keep the margins of their routed state.
estimate_parasitics -placement
# Release nets whose pins are unchanged are held too.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]]} { $inst setDoNotTouch 1 }
}
set held_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $release_nets $name] && [dict get $release_nets $name] eq [net_pins $net] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_design
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set kind [expr {[dict exists $release_nets [$input getName]] ? "release net" : "new net"}]
  puts "repair buffer [$inst getName] ([[$inst getMaster] getName]) on $kind [$input getName]"
}
source flow/eco_state.tcl
lassign [eco_state] setup hold
puts [format "after repair_design: worst setup %.3f ns, worst hold %.3f ns" $setup $hold]
if {$setup < 0} { repair_timing -setup }
if {$hold < 0} { repair_timing -hold -hold_margin 0 }
legalize
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]]} { $inst setDoNotTouch 0 }
}
foreach net $held_nets { $net setDoNotTouch 0 }
foreach {inst status} $held { $inst setPlacementStatus $status }
foreach blockage $clock_blockages { odb::dbBlockage_destroy $blockage }

# WHAT CHANGED
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $release $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $release $name] master location orient
  if {$master ne [[$inst getMaster] getName]} { lappend resized $name }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { lappend moved $name }
}
set changed_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $release_nets $name] || [dict get $release_nets $name] ne [net_pins $net]} {
    lappend changed_nets $name
  }
}
set file [open $report_dir/eco1_changes.rpt w]
puts $file "cells added    [llength $added]"
puts $file "cells removed  [llength $removed]"
puts $file "cells resized  [llength $resized]"
puts $file "cells moved    [llength $moved]"
puts $file "nets changed   [llength $changed_nets]"
dict for {index count} $chain_lengths { puts $file "scan chain $index: $count flops added" }
foreach name [dict keys $release] {
  if {[$block findInst $name] eq "NULL" && $name ni $removed} { lappend removed $name }
}
foreach name [lsort $removed] { puts $file "removed $name" }
foreach name [lsort $resized] { puts $file "resized $name" }
foreach name [lsort $moved] { puts $file "moved $name" }
foreach name [lsort $added] { puts $file "added $name [[[$block findInst $name] getMaster] getName]" }
foreach name [lsort $changed_nets] { puts $file "net $name" }
close $file
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved, [llength $changed_nets] nets changed"
if {[llength $moved] || [llength $resized]} { error "release cells were moved or resized" }

# Nets whose pins changed lose their wires; the route stage routes them again.
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set file [open $build_dir/changed_nets.txt w]
puts $file [join [lsort $changed_nets] \n]
close $file

write_db $build_dir/patch.odb
write_def $build_dir/patch.def
write_verilog $build_dir/patch.v
