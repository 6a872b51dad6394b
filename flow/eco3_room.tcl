# ROOM FOR NEW CELLS
# Release fill stays where it is but for the fill that a new cell takes: each cell goes to
# the nearest run of fill, in its row or one near it, that is as wide as the cell and its
# padding, and only the fill under it is removed. The room left over is filled again after
# routing.
proc fill_index {} {
  global fill_rows row_orient
  set fill_rows [dict create]
  set row_orient [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *__fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    dict set row_orient [$box yMin] [$inst getOrient]
  }
  dict for {y entries} $fill_rows {
    dict set fill_rows $y [lsort -integer -index 0 $entries]
  }
}

# Every release wire on met1, and every via that lands on it, is held in the route, so each
# signal pin of a new cell needs a spot on its li1 shape where a met1 landing and a short
# way out along the track stay clear of them. Placement blockages are kept clear of the whole cell.
set room_bin [ord::microns_to_dbu 5.0]
proc wire_index {} {
  global blocked_bins blocked_rows room_bin
  set row [ord::microns_to_dbu 2.72]
  set blocked_bins [dict create]
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {li1 met1}} continue
      } elseif {[[$shape getTechLayer] getName] ne "met1"} {
        continue
      }
      set box [$shape getBox]
      set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      for {set bx [expr {[$box xMin] / $room_bin}]} {$bx <= [$box xMax] / $room_bin} {incr bx} {
        for {set by [expr {[$box yMin] / $row}]} {$by <= [$box yMax] / $row} {incr by} {
          dict lappend blocked_bins $bx,$by $entry
        }
      }
    }
  }
  set spans [dict create]
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    for {set y [expr {[$box yMin] / $row * $row - $row}]} {$y < [$box yMax]} {incr y $row} {
      if {[$box yMax] > $y && [$box yMin] < $y + $row} { dict lappend spans $y [list [$box xMin] [$box xMax]] }
    }
  }
  set blocked_rows [dict create]
  dict for {y list} $spans {
    set merged {}
    foreach span [lsort -integer -index 0 $list] {
      lassign $span x1 x2
      if {[llength $merged] && $x1 <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $x2)}]
      } else {
        lappend merged [list $x1 $x2]
      }
    }
    dict set blocked_rows $y $merged
  }
}

# The li1 shapes of a master's signal pins, in the cell's frame once placed N or FS.
proc pin_shapes {master orient} {
  global pin_shape_cache
  set key [$master getName],$orient
  if {[info exists pin_shape_cache($key)]} { return $pin_shape_cache($key) }
  set height [$master getHeight]
  set shapes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "li1"} continue
        set y1 [$box yMin]
        set y2 [$box yMax]
        if {$orient eq "MX"} { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
        lappend boxes [list [$box xMin] $y1 [$box xMax] $y2]
      }
    }
    if {[llength $boxes]} { lappend shapes $boxes }
  }
  set pin_shape_cache($key) $shapes
}

# The met1 shapes inside a master (obstructions and signal pins), in the same frame.
proc met1_shapes {master orient} {
  global met1_shape_cache
  set key [$master getName],$orient
  if {[info exists met1_shape_cache($key)]} { return $met1_shape_cache($key) }
  set height [$master getHeight]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
  }
  set shapes {}
  foreach box $boxes {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "met1"} continue
    set y1 [$box yMin]
    set y2 [$box yMax]
    if {$orient eq "MX"} { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
    lappend shapes [list [$box xMin] $y1 [$box xMax] $y2]
  }
  set met1_shape_cache($key) $shapes
}

proc met1_clear {master orient x y} {
  global blocked_bins room_bin
  set spacing [ord::microns_to_dbu 0.14]
  set row [ord::microns_to_dbu 2.72]
  foreach shape [met1_shapes $master $orient] {
    lassign $shape x1 y1 x2 y2
    set x1 [expr {$x + $x1 - $spacing}]
    set x2 [expr {$x + $x2 + $spacing}]
    set y1 [expr {$y + $y1 - $spacing}]
    set y2 [expr {$y + $y2 + $spacing}]
    for {set bin [expr {$x1 / $room_bin}]} {$bin <= $x2 / $room_bin} {incr bin} {
      set key $bin,[expr {$y / $row}]
      if {![dict exists $blocked_bins $key]} continue
      foreach box [dict get $blocked_bins $key] {
        lassign $box bx1 by1 bx2 by2
        if {$bx2 > $x1 && $bx1 < $x2 && $by2 > $y1 && $by1 < $y2} { return 0 }
      }
    }
  }
  return 1
}

proc landing_clear {x y} {
  global blocked_bins room_bin
  set across [ord::microns_to_dbu 0.3]
  set along [ord::microns_to_dbu 0.8]
  set row [ord::microns_to_dbu 2.72]
  foreach bin [lsort -unique [list [expr {($x - $along) / $room_bin}] [expr {($x + $along) / $room_bin}]]] {
    set key $bin,[expr {$y / $row}]
    if {![dict exists $blocked_bins $key]} continue
    foreach box [dict get $blocked_bins $key] {
      lassign $box bx1 by1 bx2 by2
      if {$bx2 > $x - $along && $bx1 < $x + $along && $by2 > $y - $across && $by1 < $y + $across} { return 0 }
    }
  }
  return 1
}

proc pins_reachable {master orient x y} {
  if {![met1_clear $master $orient $x $y]} { return 0 }
  set step [ord::microns_to_dbu 0.17]
  foreach boxes [pin_shapes $master $orient] {
    set reached 0
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set cx [expr {$x + ($x1 + $x2) / 2}]
      for {set sy [expr {$y + $y1 + $step / 2}]} {$sy < $y + $y2} {incr sy $step} {
        if {[landing_clear $cx $sy]} { set reached 1; break }
      }
      if {$reached} break
    }
    if {!$reached} { return 0 }
  }
  return 1
}

# The pieces of a run of fill that no placement blockage crosses.
proc free_pieces {start end y} {
  global blocked_rows
  if {![dict exists $blocked_rows $y]} { return [list [list $start $end]] }
  set pieces {}
  set from $start
  foreach span [dict get $blocked_rows $y] {
    lassign $span x1 x2
    if {$x2 <= $from} continue
    if {$x1 >= $end} break
    if {$x1 > $from} { lappend pieces [list $from $x1] }
    set from [expr {max($from, $x2)}]
  }
  if {$from < $end} { lappend pieces [list $from $end] }
  return $pieces
}

proc place_in_fill {inst tx ty} {
  global fill_rows row_orient fill_removed padded_masters room_far_um room_reach_um
  set site [ord::microns_to_dbu 0.46]
  set reach [ord::microns_to_dbu $room_reach_um]
  set master [$inst getMaster]
  set left 0
  set right 0
  if {[dict exists $padded_masters [$master getName]]} { lassign [dict get $padded_masters [$master getName]] left right }
  set width [expr {[$master getWidth] + ($left + $right) * $site}]
  set best ""
  set rows [lsort -integer -index 1 [lmap y [dict keys $fill_rows] { list $y [expr {abs($y - $ty)}] }]]
  foreach entry $rows {
    lassign $entry y row_distance
    if {$row_distance > $reach || ($best ne "" && $row_distance >= [lindex $best 0])} break
    set orient [dict get $row_orient $y]
    set start ""
    set end ""
    set runs {}
    foreach fill [dict get $fill_rows $y] {
      lassign $fill x1 x2
      if {$start ne "" && $x1 == $end} {
        set end $x2
      } else {
        if {$start ne ""} { lappend runs [list $start $end] }
        set start $x1
        set end $x2
      }
    }
    if {$start ne ""} { lappend runs [list $start $end] }
    # Every site where the cell fits, nearest first.
    set candidates {}
    foreach run $runs {
      lassign $run run_start run_end
      if {$run_end - $run_start < $width || $run_end < $tx - $reach || $run_start > $tx + $reach} continue
      foreach piece [free_pieces $run_start $run_end $y] {
        lassign $piece a b
        set a [expr {$run_start + ($a - $run_start + $site - 1) / $site * $site}]
        set b [expr {$run_start + ($b - $run_start) / $site * $site}]
        for {set x $a} {$x + $width <= $b} {incr x $site} {
          set cost [expr {abs($x + $width / 2 - $tx) + $row_distance}]
          if {$cost <= $reach} { lappend candidates [list $cost $x] }
        }
      }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate cost x
      if {$best ne "" && $cost >= [lindex $best 0]} break
      if {[pins_reachable $master $orient [expr {$x + $left * $site}] $y]} {
        set best [list $cost $x $y]
        break
      }
    }
  }
  if {$best eq ""} { error "no room within $room_reach_um um for [$inst getName] with every pin reachable" }
  lassign $best cost x y
  if {$cost > [ord::microns_to_dbu $room_far_um]} {
    puts [format "room: %s goes %.1f um from its place" [$inst getName] [ord::dbu_to_microns $cost]]
  }
  set kept {}
  foreach fill [dict get $fill_rows $y] {
    lassign $fill x1 x2 cell
    if {$x2 > $x && $x1 < $x + $width} {
      lappend fill_removed [$cell getName]
      $cell setDoNotTouch 0
      odb::dbInst_destroy $cell
    } else {
      lappend kept $fill
    }
  }
  dict set fill_rows $y $kept
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation [expr {$x + $left * $site}] $y
  $inst setPlacementStatus PLACED
}

# Place the cells that are new or changed since the last call, every other cell locked.
proc legalize {} {
  global release settled
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $release $name] && [lindex [dict get $release $name] 0] eq [[$inst getMaster] getName]} continue
    set state [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $settled $name] && [dict get $settled $name] eq $state} continue
    set box [$inst getBBox]
    place_in_fill $inst [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $release $name]} { dict set settled $name [list [[$inst getMaster] getName] [$inst getLocation]] }
  }
}
