# SPARE CELLS
# Groups of spare gates for metal-only changes, each with its own tie cell, are placed
# and fixed before global placement, on a regular grid in each standard-cell area.
set block [ord::get_db_block]
set db [ord::get_db]

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { error "spare cells are already placed ([$inst getName])" }
}

# GROUP COUNT
set group_masters {}
set group_size 0
foreach {name count} $spare_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "no spare master $name" }
  lappend group_masters $master $count
  incr group_size $count
}
set tie_master [$db findMaster $spare_tie]
if {$tie_master eq "NULL"} { error "no tie master $spare_tie" }
if {[$tie_master findMTerm LO] eq "NULL"} { error "$spare_tie has no LO output" }

# The block holds the synthesized netlist, with taps and macros beside it.
set netlist_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell} continue
  incr netlist_cells
}
set groups [expr {max(3, round($netlist_cells * $spare_share / $group_size))}]

# AREAS
# The logic west of the macro stack, the spine between its rows and the east strip, each
# clear of the macros' halos.
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $macro_halo]
set centre [expr {([$core yMin] + [$core yMax]) / 2}]
set stack_west [$core xMax]
set stack_east [$core xMin]
set spine_south [$core yMin]
set spine_north [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set box [$inst getBBox]
  set stack_west [expr {min($stack_west, [$box xMin])}]
  set stack_east [expr {max($stack_east, [$box xMax])}]
  if {[$box yMin] > $centre} {
    set spine_north [expr {min($spine_north, [$box yMin])}]
  } else {
    set spine_south [expr {max($spine_south, [$box yMax])}]
  }
}
set areas [dict create \
  west [list [$core xMin] [$core yMin] [expr {$stack_west - $halo}] [$core yMax]] \
  spine [list $stack_west [expr {$spine_south + $halo}] $stack_east [expr {$spine_north - $halo}]] \
  east [list [expr {$stack_east + $halo}] [$core yMin] [$core xMax] [$core yMax]]]

# Groups in proportion to each area's size, and one at least in each.
set sizes [dict map {name box} $areas {
  lassign $box x1 y1 x2 y2
  expr {double($x2 - $x1) * ($y2 - $y1)}
}]
set total [tcl::mathop::+ {*}[dict values $sizes]]
set counts [dict create]
set remainders {}
dict for {name size} $sizes {
  set exact [expr {$groups * $size / $total}]
  dict set counts $name [expr {max(1, int($exact))}]
  lappend remainders [list $name [expr {$exact - int($exact)}]]
}
set left [expr {$groups - [tcl::mathop::+ {*}[dict values $counts]]}]
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$left <= 0} break
  dict incr counts [lindex $entry 0]
  incr left -1
}

# KEEP-OUTS
# The clock trunk, the tap point and the clock chains of the spine and of clk_sys run
# along the core's centre line, so a band about it stays free, as does the room round
# every signal pin.
set clearance [ord::microns_to_dbu $spare_clearance]
set keep_outs [list [list [$core xMin] [expr {$centre - $clearance}] [$core xMax] [expr {$centre + $clearance}]]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend keep_outs [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
}

# ROWS AND TAKEN SITES
# Rows by their y, each piece with its x range and orientation, and the taps on them.
set site [ord::microns_to_dbu $site_width]
set row_step [ord::microns_to_dbu $row_height]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [dict map {y pieces} $rows { lsort -integer -index 0 $pieces }]
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# GROUP LAYOUT
# Cells are shared among the group's rows, widest first, each to the row with the least
# width so far. The tie cell comes second in its row, so that its neighbours are spares
# with the padding site of flow/padding.tcl between.
set pad_left 0
set pad_right 0
foreach {name sites} $padded_masters {
  if {$name eq $spare_tie} { lassign $sites pad_left pad_right }
}
set members {}
foreach {master count} $group_masters {
  regsub {_[0-9]+$} [regsub {^.*__} [$master getName] {}] {} kind
  for {set index 0} {$index < $count} {incr index} {
    lappend members [list $master ${kind}_[format %c [expr {97 + $index}]]]
  }
}
set row_members [lrepeat $spare_rows {}]
set row_widths [lrepeat $spare_rows 0]
foreach member [lsort -decreasing -command {apply {{a b} {
  expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}
}}} $members] {
  set narrowest [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
  lset row_members $narrowest [concat [lindex $row_members $narrowest] [list $member]]
  lset row_widths $narrowest [expr {[lindex $row_widths $narrowest] + [[lindex $member 0] getWidth]}]
}
set narrowest [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
lset row_members $narrowest [linsert [lindex $row_members $narrowest] 1 [list $tie_master tie]]

# Cells of one group from the site at or right of x on row y and the rows above it, each
# clear of taps and cells already placed. Returns the cells' places, or nothing where a
# row runs out or the group leaves its area or touches a keep-out.
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}
proc pack_group {x y area} {
  global rows taken row_members row_step site tie_master pad_left pad_right keep_outs
  set places {}
  set box {}
  foreach members $row_members {
    if {![dict exists $rows $y]} { return {} }
    set cursor $x
    foreach member $members {
      lassign $member master suffix
      set width [$master getWidth]
      set before [expr {$master eq $tie_master ? $pad_left * $site : 0}]
      set after [expr {$master eq $tie_master ? $pad_right * $site : 0}]
      set placed 0
      foreach piece [dict get $rows $y] {
        lassign $piece x1 x2 orient
        set start [expr {max($cursor, $x1)}]
        set start [expr {$x1 + (($start - $x1 + $site - 1) / $site) * $site}]
        while {$start + $before + $width + $after <= $x2} {
          set span [list $start [expr {$start + $before + $width + $after}]]
          set clash ""
          if {[dict exists $taken $y]} {
            foreach used [dict get $taken $y] {
              if {[lindex $used 0] < [lindex $span 1] && [lindex $span 0] < [lindex $used 1]} { set clash $used; break }
            }
          }
          if {$clash eq ""} {
            set left [expr {$start + $before}]
            lappend places [list $master $suffix $left $y $orient]
            set cursor [lindex $span 1]
            if {[llength $box] == 0} { set box [list $left $y $left $y] }
            lassign $box bx1 by1 bx2 by2
            set box [list [expr {min($bx1, $left)}] $by1 [expr {max($bx2, $left + $width)}] [expr {$y + $row_step}]]
            set placed 1
            break
          }
          set start [expr {$x1 + (([lindex $clash 1] - $x1 + $site - 1) / $site) * $site}]
        }
        if {$placed} break
      }
      if {!$placed} { return {} }
    }
    incr y $row_step
  }
  lassign $area ax1 ay1 ax2 ay2
  lassign $box bx1 by1 bx2 by2
  if {$bx1 < $ax1 || $by1 < $ay1 || $bx2 > $ax2 || $by2 > $ay2} { return {} }
  foreach keep_out $keep_outs {
    if {[overlaps $box $keep_out]} { return {} }
  }
  return $places
}

# GRID AND PLACEMENT
# Each area's groups stand in evenly spaced lines, as many as suit the area's shape, with
# their count shared evenly among the lines. A group that meets a keep-out or finds no
# room on its rows moves north or south by whole groups until it fits.
set placed_groups {}
set spares {}
set tie_nets {}
dict for {name area} $areas {
  lassign $area x1 y1 x2 y2
  set count [dict get $counts $name]
  set lines [expr {min($count, max(1, round(sqrt($count * double($y2 - $y1) / ($x2 - $x1)))))}]
  set number 0
  for {set line 0} {$line < $lines} {incr line} {
    set in_line [expr {($line + 1) * $count / $lines - $line * $count / $lines}]
    set target_y [expr {$y1 + ($y2 - $y1) * (2 * $line + 1) / (2 * $lines)}]
    for {set slot 0} {$slot < $in_line} {incr slot} {
      set target_x [expr {$x1 + ($x2 - $x1) * (2 * $slot + 1) / (2 * $in_line)}]
      set target_x [expr {$target_x - [tcl::mathfunc::max {*}$row_widths] / 2}]
      set base_y [expr {[$core yMin] + (($target_y - [$core yMin]) / $row_step) * $row_step}]
      set places {}
      for {set shift 0} {$shift < 200 && [llength $places] == 0} {incr shift} {
        set step [expr {($shift + 1) / 2 * ($shift % 2 ? 1 : -1) * $spare_rows * $row_step}]
        set places [pack_group $target_x [expr {$base_y + $step}] $area]
      }
      if {[llength $places] == 0} { error "no room for spare group $number in the $name area" }

      incr number
      set prefix [format "spare_%s_%02d" $name $number]
      set tie_net [odb::dbNet_create $block ${prefix}_low]
      lappend tie_nets ${prefix}_low
      foreach place $places {
        lassign $place master suffix x y orient
        set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set padding [expr {$master eq $tie_master ? [list $pad_left $pad_right] : {0 0}}]
        dict lappend taken $y [list [expr {$x - [lindex $padding 0] * $site}] [expr {$x + [$master getWidth] + [lindex $padding 1] * $site}]]
        foreach iterm [$inst getITerms] {
          if {$master eq $tie_master} {
            if {[[$iterm getMTerm] getName] eq "LO"} { $iterm connect $tie_net }
          } elseif {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        lappend spares $inst
      }
      lappend placed_groups $prefix
    }
  }
}

# HOLD
# Repair must neither size, buffer nor remove the spares or their tie nets.
set_dont_touch [lmap inst $spares { $inst getName }]
set_dont_touch $tie_nets

puts [format "spare cells: %d groups of %d cells and a tie (%d cells, %.2f%% of %d), %s" \
  [llength $placed_groups] $group_size [expr {[llength $placed_groups] * $group_size}] \
  [expr {100.0 * [llength $placed_groups] * $group_size / $netlist_cells}] $netlist_cells \
  [join [lmap name [dict keys $counts] { format "%s %d" $name [dict get $counts $name] }] ", "]]
