source flow/settings.tcl
source flow/eco3_settings.tcl
set_thread_count $threads
read_db $eco_start_dir/final.odb

# The typical corner joins the two repair corners, for the clock-pin slew aim.
set corners [dict create {*}$eco_corners]
dict set rc_scales nom {1.0 1.0}
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_routing_layers -signal $eco_signal_layers
set_dont_use $dont_use
source flow/padding.tcl
source $build_dir/cones.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# RELEASE STATE
# Every cell of release 1.4 with its master and place, and every net with its pins.
source flow/eco3_room.tcl
set release [dict create]
foreach inst [$block getInsts] {
  dict set release [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set file [open $build_dir/patch_release_cells.txt w]
puts $file [join [lsort [dict keys $release]] \n]
close $file

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}
set release_nets [dict create]
set file [open $build_dir/patch_release_nets.txt w]
foreach net [$block getNets] {
  dict set release_nets [$net getName] [net_pins $net]
  if {[$net getSigType] ni {POWER GROUND}} { puts $file [concat [list [$net getName]] [net_pins $net]] }
}
close $file

# Release names keep the netlist's escaped brackets, and new ones follow them, so that
# the netlist writer gives every name as one escaped identifier.
proc layout_name {name} {
  string map [list "\[" "\\\[" "\]" "\\\]"] $name
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [layout_name $name]]
  if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst $name] }
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [layout_name $name]]
  if {$net eq "NULL"} { set net [$block findNet $name] }
  return $net
}

# The net behind a reference of the cone file: the first of a group of release nets that
# carry the same signal (the nearest is chosen once the cell is placed), or a new net.
proc layout_net {reference} {
  lassign $reference kind names
  switch $kind {
    nets {
      set net [find_net [lindex $names 0]]
      if {$net eq "NULL"} { error "no release net [lindex $names 0]" }
      return $net
    }
    new - out {
      set net [find_net $names]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [layout_name $names]]
        $net setSigType SIGNAL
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
set group_pins {}
foreach entry $eco_new_registers {
  lassign $entry name master pins clock
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} $master -> kind drive]} {
    error "no scan twin for $master ($name)"
  }
  set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__s${kind}_$drive] [layout_name $name]]
  dict set new_flops [$inst getName] $clock
  lappend new_cells $inst
}
foreach entry $eco_gates {
  lassign $entry name master pins
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} { error "no master $master" }
  lappend new_cells [odb::dbInst_create $block $cell $name]
}
foreach entry [concat $eco_new_registers $eco_gates] {
  lassign $entry name master pins
  set inst [find_inst $name]
  dict for {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on $name" }
    $iterm connect [layout_net $reference]
    if {[lindex $reference 0] eq "nets" && [llength [lindex $reference 1]] > 1} {
      lappend group_pins $iterm [lindex $reference 1]
    }
  }
}

# RELEASE GATE INPUTS
# Each moved input takes its new signal; what the old one fed alone is swept below.
set old_nets {}
foreach entry $eco_rewires {
  lassign $entry name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [layout_net $reference]
  if {[lindex $reference 0] eq "nets" && [llength [lindex $reference 1]] > 1} {
    lappend group_pins $iterm [lindex $reference 1]
  }
}
foreach entry $eco_net_moves {
  lassign $entry name reference
  set net [find_net $name]
  set target [layout_net $reference]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $target
    }
  }
  lappend old_nets $name
}

# SPARES
# A spare in use that the patch frees goes back to its group's tie net.
foreach name $eco_spares_returned {
  set spare [find_inst $name]
  set group [regsub {_[a-z0-9]+_[a-z]$} $name ""]
  set tie [[find_inst ${group}_tie] findITerm LO]
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne [$tie getNet]} {
      lappend old_nets [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect [$tie getNet]
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend old_nets [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}

# DEAD GATES
# A release gate or buffer whose outputs no longer reach anything is removed, and the nets
# behind it are looked at in turn. The list must be the one that the cone file gives.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}
set removed {}
while {[llength $old_nets]} {
  set net [find_net [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL" || [loads $net]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL" || [string match spare_* [$inst getName]] || ![string match CORE* [[$inst getMaster] getType]]} continue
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
set expected [lsort [lmap name $eco_removed_gates { layout_name $name }]]
if {[lsort $removed] ne $expected} {
  error "gates removed ([llength $removed]) differ from the cone file's ([llength $expected])"
}
puts "eco3: [llength $new_cells] new cells, [llength $removed] release gates removed"

# FIRST PLACES
# Each new cell starts at the mean of the fixed pins that it connects to, new cells with
# none at the mean of its placed neighbours, in a few rounds.
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# A retiming flop starts beside the driver of the signal that it samples: its output takes
# over that signal's loads, so the sampled net keeps a short stub.
set placed_new [dict create]
dict for {name clock} $new_flops {
  set inst [$block findInst $name]
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  # Through a new inverter in front of D to the release signal behind it.
  while {$driver ne "NULL" && ![dict exists $release [[$driver getInst] getName]] && [[$driver getInst] findITerm A] ne "NULL"
         && [llength [[$driver getInst] getITerms]] <= 5} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || ![dict exists $release [[$driver getInst] getName]]} continue
  lassign [pin_centre $driver] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set placed_new $name 1
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $new_flops [$inst getName]] && [dict exists $placed_new [$inst getName]]} continue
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
    }
    if {[llength $xs] == 0} continue
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
    dict set placed_new [$inst getName] 1
  }
}
foreach inst $new_cells {
  if {![dict exists $placed_new [$inst getName]]} { error "no place found for [$inst getName]" }
}

# CLOCK WIRES
# The route stage holds every release wire, so a new cell under a met1 clock wire could
# have its pins shut in. Those wires are kept out of placement near the new cells while
# they are legalized.
set bucket [expr {200 * $dbu}]
proc near_keys {cells} {
  global bucket
  set near [dict create]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        dict set near [expr {$x / $bucket + $i}],[expr {$y / $bucket + $j}] 1
      }
    }
  }
  return $near
}
set near [near_keys $new_cells]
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
puts "eco3: [llength $clock_blockages] met1 clock wires kept out of placement"

# Release cells stay locked in place while new ones are placed, repaired and legalized.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]] && [$inst getPlacementStatus] ni {LOCKED FIXED COVER}} {
    lappend held [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
fill_index
wire_index
set fill_removed {}
set settled [dict create]
legalize

# NEAREST COPY
# A pin that may take any of a group of release nets of the same signal (a reset tree's
# leaves, a buffered copy) takes the one with a pin nearest to its cell. Where some of the
# nets only feed pins of the same name (the reset pins of other registers), only those
# leaves count, those with slew to spare, and each takes at most a few new loads, so that
# no root or leaf of a tree is loaded beyond what it was built for.
set group_loads [dict create]
estimate_parasitics -placement
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}
foreach {iterm names} $group_pins {
  lassign [centre [$iterm getInst]] x y
  set pin_name [[$iterm getMTerm] getName]
  set kind [expr {$pin_name in {RESET_B SET_B} ? "reset" : $pin_name}]
  set nets [lmap name $names { find_net $name }]
  set leaves {}
  foreach net $nets {
    if {$net eq "NULL"} continue
    set alike 1
    set count 0
    foreach other [$net getITerms] {
      if {[$other getInst] eq [$iterm getInst] || ![$other isInputSignal]} continue
      set other_name [[$other getMTerm] getName]
      if {($other_name in {RESET_B SET_B} ? "reset" : $other_name) ne $kind} { set alike 0 }
      incr count
    }
    if {$alike && $count && [net_slew $net] < $eco_isolation_slew_ns} { lappend leaves $net }
  }
  if {[llength $leaves]} { set nets $leaves }
  set best ""
  foreach cap [list $eco_group_new_loads 1000000] {
    set best_distance ""
    foreach net $nets {
      if {$net eq "NULL"} continue
      if {[llength $leaves] && [dict exists $group_loads [$net getName]] && [dict get $group_loads [$net getName]] >= $cap} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq [$iterm getInst] || ![$other isInputSignal]} continue
        lassign [pin_centre $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} { error "no net of [lindex $names 0] for [[$iterm getInst] getName]" }
  dict incr group_loads [$best getName]
  if {$best ne [$iterm getNet]} {
    $iterm disconnect
    $iterm connect $best
  }
}

# SCAN
# New flops join the end of a chain of their clock, nearest first from the chain's last
# flop; clk_smp takes the chain whose last flop is nearest to the new flops.
# The last flop of a chain, back from its scan output through buffers. Buffers that feed
# only the chain stay in front of the port and take the new end; a buffer that also feeds
# logic keeps its loads, and the port leaves it for the new end.
proc loads_of {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}
proc chain_end {index} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  set port_load ""
  set only_chain 1
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "scan_out\[$index\] has no driver" }
    set cell [$driver getInst]
    if {[$cell findITerm SCD] ne "NULL"} break
    set input [$cell findITerm A]
    if {$input eq "NULL"} { error "scan_out\[$index\] is driven by [$cell getName], neither a flop nor a buffer" }
    if {[loads_of $net] > 1} { set only_chain 0 }
    if {$only_chain} { set port_load $input }
    set net [$input getNet]
  }
  list $port $port_load $cell $net
}

set chain_lengths [dict create]
set scan_order {}
foreach {clock indices} $eco_chain_of_clock {
  set members {}
  dict for {name flop_clock} $new_flops {
    if {$flop_clock eq $clock} { lappend members [$block findInst $name] }
  }
  if {![llength $members]} continue
  set xs [lmap flop $members { lindex [centre $flop] 0 }]
  set ys [lmap flop $members { lindex [centre $flop] 1 }]
  set mx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set my [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set index ""
  foreach candidate $indices {
    lassign [chain_end $candidate] port port_load last last_net
    lassign [centre $last] x y
    set distance [expr {abs($x - $mx) + abs($y - $my)}]
    if {$index eq "" || $distance < $best_distance} {
      set index $candidate
      set best_distance $distance
    }
  }
  lassign [chain_end $index] port port_load last last_net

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

# CLOCK PINS
# New registers, and release registers whose clock leaves a gate, hang on a free-running
# leaf of their clock: the nearest one where its clock-pin slew at tt stays within the
# margin, else a leaf buffer of their own fed beside the nearest free leaf.
proc clock_source {net} {
  set gated 0
  for {set depth 0} {$net ne "NULL" && $depth < 60} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $gated] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list "" $gated] }
    set cell [$driver getInst]
    if {[string match *dlclkp* [[$cell getMaster] getName]]} {
      set gated 1
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    set next [$cell findITerm A]
    if {$next eq "NULL"} { return [list "" $gated] }
    set net [$next getNet]
  }
  list "" $gated
}

set moved_registers [dict create]
foreach entry $eco_clock_moves {
  lassign $entry name before after
  set inst [find_inst $name]
  dict set moved_registers [$inst getName] [list $after [[[$inst findITerm CLK] getNet] getName]]
}

# Free-running leaves: buffers whose net clocks release flops and reaches its port
# through no gate.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $release [$inst getName]] || [dict exists $moved_registers [$inst getName]]} continue
  if {![regexp {__s?e?df} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} continue
  lassign [clock_source $net] root gated
  if {$root ne "" && !$gated} { dict set leaves [$net getName] [list $root [$driver getInst]] }
}

set sinks [dict create]
dict for {name clock} $new_flops { dict lappend sinks $clock [$block findInst $name] }
dict for {name entry} $moved_registers { dict lappend sinks [lindex $entry 0] [$block findInst $name] }

# With several corners loaded a slew read by property is the worst of them, so the
# typical corner's is read from its own slew report.
proc worst_clock_slew {net corner} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    sta::redirect_string_begin
    report_slews -digits 4 -corner $corner $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
      error "no slew read at [$iterm getInst] [[$iterm getMTerm] getName]: $text"
    }
    set worst [tcl::mathfunc::max $worst $rise $fall]
  }
  expr {$worst * 1e3}
}

set span [expr {$tree_cluster_span * $dbu}]
set leaf_index 0
set new_leaves {}
set joined_leaves {}
set enable_groups {}
foreach clock [lsort [dict keys $sinks]] {
  set groups {}
  foreach flop [dict get $sinks $clock] {
    lassign [centre $flop] x y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] gx gy members
      if {abs($gx - $x) + abs($gy - $y) <= $span && [llength $members] < $eco_leaf_cluster_size} {
        lappend members $flop
        set count [llength $members]
        lset groups $index [list [expr {($gx * ($count - 1) + $x) / $count}] [expr {($gy * ($count - 1) + $y) / $count}] $members]
        set joined 1
        break
      }
    }
    if {!$joined} { lappend groups [list $x $y [list $flop]] }
  }

  foreach group $groups {
    lassign $group gx gy members
    set candidates {}
    dict for {leaf_net entry} $leaves {
      lassign $entry root buffer
      if {$root ne $clock} continue
      lassign [centre $buffer] x y
      lappend candidates [list [expr {abs($x - $gx) + abs($y - $gy)}] $leaf_net $buffer]
    }
    if {![llength $candidates]} { error "no free-running leaf of $clock" }
    set candidates [lsort -real -index 0 $candidates]

    # Join the nearest leaf if its estimated tt slew stays within the aim and grows by no
    # more than the margin; estimates read routed release nets pessimistically, so the
    # growth counts as much as the figure.
    lassign [lindex $candidates 0] distance leaf_net buffer
    set net [$block findNet $leaf_net]
    estimate_parasitics -placement
    set before [worst_clock_slew $net $typical_corner_name]
    set previous {}
    foreach flop $members {
      lappend previous [$flop findITerm CLK] [[$flop findITerm CLK] getNet]
      [$flop findITerm CLK] disconnect
      [$flop findITerm CLK] connect $net
    }
    estimate_parasitics -placement
    set after [worst_clock_slew $net $typical_corner_name]
    if {$after <= $eco_clock_pin_slew_ps && $after - $before <= $eco_leaf_slew_growth_ps} {
      lappend joined_leaves [list $leaf_net [llength $members] $before $after]
      puts [format "clock leaf %s: joined by %d %s sinks, %.1f -> %.1f ps at tt (estimated)" $leaf_net [llength $members] $clock $before $after]
      lappend enable_groups [list $gx $gy $members]
      continue
    }
    foreach {iterm old} $previous {
      $iterm disconnect
      if {$old ne "NULL"} { $iterm connect $old }
    }

    # A leaf buffer of their own, on the net that feeds the nearest free leaf and beside
    # it, so that the branch net grows by a short stub only.
    set branch_net [[$buffer findITerm A] getNet]
    set name "eco3_clock_leaf_$leaf_index"
    set leaf [odb::dbInst_create $block [$buffer getMaster] $name]
    set leaf_net [odb::dbNet_create $block "eco3_clock_leaf_net_$leaf_index"]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $branch_net
    [$leaf findITerm X] connect $leaf_net
    foreach flop $members {
      [$flop findITerm CLK] disconnect
      [$flop findITerm CLK] connect $leaf_net
    }
    lassign [$buffer getLocation] x y
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    lappend new_cells $leaf
    lappend new_leaves [list $leaf $buffer [llength $members] $clock $distance]
    lappend enable_groups [list $gx $gy $members]
    puts [format "clock leaf %s: %d %s sinks, fed beside %s (%.0f um away); joining it would give %.1f -> %.1f ps" \
      $name [llength $members] $clock [$buffer getName] [expr {$distance / double($dbu)}] $before $after]
    incr leaf_index
  }
}

# SCAN ENABLE
# Each group's new flops take their scan enable from a buffer of their own, fed where the
# nearest release flop's enable buffer is fed; the enable tree's leaves have little slew
# left at ss.
set enable_index 0
foreach group $enable_groups {
  lassign $group gx gy members
  set new_members {}
  foreach flop $members {
    if {[dict exists $new_flops [$flop getName]]} { lappend new_members $flop }
  }
  if {![llength $new_members]} continue
  set enable_flop ""
  set enable_distance ""
  foreach inst [$block getInsts] {
    if {![dict exists $release [$inst getName]] || [$inst findITerm SCE] eq "NULL" || [string match spare_* [$inst getName]]} continue
    if {[$inst findITerm CLK] eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL"} continue
    lassign [centre $inst] x y
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$enable_flop eq "" || $distance < $enable_distance} {
      set enable_flop $inst
      set enable_distance $distance
    }
  }
  set enable_driver [[[$enable_flop findITerm SCE] getNet] getFirstOutput]
  if {$enable_driver eq "NULL" || ![string match *__buf_* [[[$enable_driver getInst] getMaster] getName]]} {
    error "the scan enable of [$enable_flop getName] comes from no buffer"
  }
  set enable_leaf [$enable_driver getInst]
  set enable_buffer [odb::dbInst_create $block [$enable_leaf getMaster] "eco3_scan_enable_$enable_index"]
  set enable_net [odb::dbNet_create $block "eco3_scan_enable_net_$enable_index"]
  [$enable_buffer findITerm A] connect [[$enable_leaf findITerm A] getNet]
  [$enable_buffer findITerm X] connect $enable_net
  foreach flop $new_members { [$flop findITerm SCE] connect $enable_net }
  $enable_buffer setLocation $gx $gy
  $enable_buffer setPlacementStatus PLACED
  lappend new_cells $enable_buffer
  puts [format "scan enable %s: %s beside %s for %d flops" [$enable_buffer getName] [[$enable_leaf getMaster] getName] [$enable_leaf getName] [llength $new_members]]
  incr enable_index
}
global_connect
legalize

# LEAF SIZE
# Each new leaf takes the tree buffer whose sink arrival at the slow corner comes nearest
# to that of the free leaf beside it.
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
  lassign $entry leaf buffer count clock distance
  set target [sink_arrival $buffer]
  set best ""
  set best_gap ""
  foreach master $tree_buffers {
    $leaf swapMaster [$db findMaster $master]
    estimate_parasitics -placement
    set gap [expr {abs([sink_arrival $leaf] - $target)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $master
      set best_gap $gap
    }
  }
  $leaf swapMaster [$db findMaster $best]
  puts [format "clock leaf %s: %s, %.3f ns from the sink arrival of %s" [$leaf getName] $best $best_gap [$buffer getName]]
}
legalize

# ISOLATION
# A release net that takes new loads and comes near its slew limit keeps its own loads; the
# new ones move behind a buffer beside the net's driver, so that the release gate drives a
# short stub.
proc violating_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  lsort -unique $pins
}
estimate_parasitics -placement
set isolated {}
foreach net [$block getNets] {
  if {![dict exists $release_nets [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set old_pins [dict get $release_nets [$net getName]]
  if {$old_pins eq [net_pins $net]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![dict exists $release [[$driver getInst] getName]]} continue
  set new_loads {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$pin ni $old_pins} { lappend new_loads $pin }
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  if {![llength $new_loads] || $worst < $eco_isolation_slew_ns} continue
  lassign [pin_centre $driver] x y
  insert_buffer -buffer_cell $eco_isolation_buffer -load_pins [get_pins $new_loads] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name eco3_isolation -net_name eco3_isolation_net
  lappend isolated [$net getName]
  puts [format "isolation buffer on %s: %d new loads, %.2f ns slew estimated" [$net getName] [llength $new_loads] $worst]
}
legalize

# REPAIR
# Only new cells and new nets may change; every release cell and release net is held, so
# that no release pin moves to a buffer. A release net that takes new loads is judged again
# with routed parasitics. Hold is repaired only where it is missed.
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]]} { $inst setDoNotTouch 1 }
}
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $release_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
# A retiming flop takes over the loads of the register or signal that it samples, so it
# first grows to a stronger drive of its own kind where its output breaks a limit, and
# buffers go only where a stronger flop is not enough.
proc stronger {master} {
  global db
  if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> family drive]} { return "" }
  set best ""
  foreach library [$db getLibs] {
    foreach candidate [$library getMasters] {
      if {[regexp "^[string map {. \\.} $family](\[0-9\]+)\$" [$candidate getName] -> other] && $other > $drive
          && ($best eq "" || $other < [lindex $best 0])} {
        set best [list $other $candidate]
      }
    }
  }
  lindex $best 1
}
set upsized {}
for {set round 0} {$round < 3} {incr round} {
  set grown [dict create]
  foreach name [violating_pins] {
    set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[dict exists $release [$inst getName]] || [dict exists $grown [$inst getName]] || ![dict exists $new_flops [$inst getName]]} continue
    set master [stronger [$inst getMaster]]
    if {$master eq ""} continue
    $inst swapMaster $master
    dict set grown [$inst getName] 1
    lappend upsized [list [$inst getName] [$master getName]]
  }
  if {![dict size $grown]} break
  legalize
  estimate_parasitics -placement
}
foreach entry $upsized { puts "upsized [lindex $entry 0] to [lindex $entry 1]" }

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
if {$hold < $eco_patch_hold_margin} { repair_timing -hold -hold_margin $eco_patch_hold_margin }
legalize
foreach inst [$block getInsts] {
  if {[dict exists $release [$inst getName]]} { $inst setDoNotTouch 0 }
}
foreach net $held_nets { $net setDoNotTouch 0 }
foreach {name status} $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus $status }
}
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
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $release_nets $name] || [dict get $release_nets $name] ne [net_pins $net]} {
    lappend changed_nets $name
  }
}
set removed_nets {}
dict for {name pins} $release_nets {
  if {[$block findNet $name] eq "NULL"} { lappend removed_nets $name }
}
set kinds [dict create]
foreach name $added { dict incr kinds [[[$block findInst $name] getMaster] getName] }
set file [open $report_dir/eco3_changes.rpt w]
puts $file "cells added    [llength $added]"
dict for {master count} [lsort -stride 2 $kinds] { puts $file [format "  %4d %s" $count $master] }
puts $file "cells removed  [llength $removed]"
puts $file "fill removed   [llength $fill_removed]"
puts $file "cells resized  [llength $resized]"
puts $file "cells moved    [llength $moved]"
puts $file "nets changed   [llength $changed_nets]"
puts $file "nets removed   [llength $removed_nets]"
dict for {index count} $chain_lengths { puts $file "scan chain $index: $count flops added" }
foreach entry $new_leaves {
  lassign $entry leaf buffer count clock distance
  puts $file [format "new leaf %s %s: %d %s sinks, fed beside %s" [$leaf getName] [[$leaf getMaster] getName] $count $clock [$buffer getName]]
}
foreach entry $joined_leaves {
  lassign $entry leaf_net count before after
  puts $file [format "joined leaf %s: %d sinks, %.1f -> %.1f ps at tt (estimated)" $leaf_net $count $before $after]
}
foreach name [lsort [dict keys $moved_registers]] {
  lassign [dict get $moved_registers $name] clock old_net
  puts $file "clock moved $name: from $old_net to [[[[$block findInst $name] findITerm CLK] getNet] getName] ($clock)"
}
foreach name [lsort $removed] { puts $file "removed $name" }
foreach name [lsort $resized] { puts $file "resized $name" }
foreach name [lsort $moved] { puts $file "moved $name" }
foreach name [lsort $added] { puts $file "added $name [[[$block findInst $name] getMaster] getName]" }
foreach name [lsort $changed_nets] { puts $file "net $name" }
close $file
puts "eco3: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved, [llength $changed_nets] nets changed"
if {[llength $moved] || [llength $resized]} { error "release cells were moved or resized" }
if {[llength $added] > $eco_cells_added_limit} { error "[llength $added] cells added, over $eco_cells_added_limit" }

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
set file [open $build_dir/removed_nets.txt w]
puts $file [join [lsort $removed_nets] \n]
close $file

write_db $build_dir/patch.odb
write_def $build_dir/patch.def
write_verilog $build_dir/patch.v
