source flow/settings.tcl
source flow/eco3_settings.tcl
set_thread_count $threads

# A scratch session: every net but the changed ones is held as special wiring, so the
# router sees the release wires, clock nets among them, as fixed shapes and routes only the
# changed nets. Their wiring is then spliced into the layout that this round started from.
# The first round routes the patch, the second the repairs made with its parasitics.
set round_name $::env(ECO_ROUTE_ROUND)
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $build_dir/$::env(ECO_ROUTE_IN)
source flow/eco1_connect.tcl
source flow/padding.tcl
set block [ord::get_db_block]

# The room of the patch stage, for a cell whose pin the router finds shut in.
set release [dict create]
set settled [dict create]
set fill_removed {}
source flow/eco3_room.tcl
fill_index
wire_index

set file [open $build_dir/patch_release_cells.txt]
set release_cells [dict create]
foreach name [split [read $file] \n] { if {$name ne ""} { dict set release_cells $name 1 } }
close $file
set new_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $release_cells [$inst getName]]} { dict set new_cells [$inst getName] 1 }
}

set file [open $build_dir/$::env(ECO_ROUTE_CHANGED)]
set changed [dict create]
foreach name [split [read $file] \n] {
  if {$name ne ""} { dict set changed $name 1 }
}
close $file

# HELD WIRES
set held 0
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]]} {
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    continue
  }
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      # A patch of odd size can't be written as special wiring, so it grows by one 5 nm
      # grid step; as an obstacle that errs on the safe side, and the release wiring is
      # spliced back.
      set box [$shape getBox]
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [expr {[$box xMax] + 5 * (([$box xMax] - [$box xMin]) % 2)}]
      set y2 [expr {[$box yMax] + 5 * (([$box yMax] - [$box yMin]) % 2)}]
      # A long clock wire is held a track wider on each side, so that no new wire runs
      # beside it and adds coupling to the release tree.
      set layer [$shape getTechLayer]
      if {[$net getSigType] eq "CLOCK" && [$layer getName] in $eco_clock_clear_layers
          && max($x2 - $x1, $y2 - $y1) >= [ord::microns_to_dbu $eco_clock_clear_length_um]} {
        set pitch [$layer getPitch]
        if {$x2 - $x1 > $y2 - $y1} {
          incr y1 -$pitch
          incr y2 $pitch
        } else {
          incr x1 -$pitch
          incr x2 $pitch
        }
      }
      odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}

puts "eco3 $round_name: $held nets held as special wiring, [dict size $changed] nets to route"

# ROUTE
# New wires stay on met1 to met3. Antennas are cured by the router with metal bridges,
# which add no cells; a diode is left for what bridges cannot cure.
set_routing_layers -signal $eco_signal_layers
set moved_for_access {}
set diodes 0
set fill_prefix ECO3_[string toupper $round_name]_FILLER_
if {![dict size $changed]} {
  puts "eco3 $round_name: no net to route"
  filler_placement -prefix $fill_prefix $fill_cells
  source flow/eco1_connect.tcl
  write_def $build_dir/${round_name}_scratch.def
  exit
}
foreach {layer adjustment} $routing_adjustments {
  if {$layer ne "met4"} { set_global_routing_layer_adjustment $layer $adjustment }
}
set drc $report_dir/eco3_${round_name}_drc.rpt

# A new cell whose pin the router finds shut in by held wires moves to the next room
# that the patch stage's rule allows, its old spot closed, and the route starts again.
for {set attempt 0} {1} {incr attempt} {
  global_route -congestion_report_file $report_dir/eco3_${round_name}_congestion.rpt
  file delete $drc
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc -or_seed $seed -verbose 1 -bridge_antennas} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt >= $eco_access_moves || ![regexp {No access point for (\S+)/(\S+) } $log -> name pin]} {
    error "detailed route: $message"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "detailed route: $message" }
  set box [$inst getBBox]
  dict lappend blocked_rows [$box yMin] [list [$box xMin] [$box xMax]]
  dict set blocked_rows [$box yMin] [lsort -integer -index 0 [dict get $blocked_rows [$box yMin]]]
  set before [$inst getLocation]
  place_in_fill $inst [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
  lappend moved_for_access [list [$inst getName] $pin $before [$inst getLocation]]
  puts "eco3 $round_name: [$inst getName]/$pin has no access point, the cell moves from $before to [$inst getLocation]"
}
set file [open $report_dir/eco3_${round_name}_access_moves.rpt w]
puts $file "cells moved for pin access [llength $moved_for_access]"
foreach entry $moved_for_access { puts $file "  [join $entry]" }
close $file

# Markers among the held wires alone come from their conversion to special wiring, whose
# patches and long clock wires grow and whose rules differ. Markers count here where a
# changed net or a new cell takes part; the spliced DEF gets the full check in the finish
# stage.
proc markers {drc} {
  global block changed new_cells
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "changed net $name was not routed"
    }
  }
  set changed_markers 0
  set held_markers 0
  if {[file exists $drc]} {
    set text [read [open $drc]]
    foreach {all kind sources x1 y1 x2 y2 layer} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
      set near 0
      foreach source $sources {
        if {[dict exists $changed [regsub {^net:} $source {}]] || [dict exists $new_cells [regsub {^inst:} $source {}]]} { set near 1 }
      }
      if {$near} {
        puts "eco3 $::round_name: marker $kind on $layer at ($x1, $y1) by a changed net"
        incr changed_markers
      } else {
        incr held_markers
      }
    }
    if {$changed_markers + $held_markers != [regexp -all -line {^violation type} $text]} {
      error "unparsed markers in $drc"
    }
  }
  list $changed_markers $held_markers
}
lassign [markers $drc] changed_markers held_markers
set antennas [check_antennas -report_file $report_dir/eco3_${round_name}_antennas.rpt]
puts "eco3 $round_name: $changed_markers markers by changed nets, $held_markers among held wires only, $antennas antenna violations"

# Antennas that bridges leave get diodes, a round at a time, with every other cell locked.
set round 0
while {$antennas && !$changed_markers && $round < 3} {
  incr round
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before [llength [$block getInsts]]
  global_route -start_incremental
  repair_antennas $diode_cell -ratio_margin 30
  detailed_placement
  global_route -end_incremental
  foreach inst $locked { $inst setPlacementStatus PLACED }
  incr diodes [expr {[llength [$block getInsts]] - $before}]
  file delete $drc
  detailed_route -output_drc $drc -or_seed $seed -verbose 1 -bridge_antennas
  lassign [markers $drc] changed_markers held_markers
  set antennas [check_antennas -report_file $report_dir/eco3_${round_name}_antennas_$round.rpt]
  puts "eco3 $round_name antenna round $round: $changed_markers markers by changed nets, $antennas antenna violations"
}
puts "eco3 $round_name: $diodes diodes added"
if {$changed_markers || $antennas} {
  write_def $build_dir/${round_name}_failed.def
  error "the ECO route left $changed_markers markers by changed nets and $antennas antenna violations"
}

# FILL
filler_placement -prefix $fill_prefix $fill_cells
source flow/eco1_connect.tcl
write_def $build_dir/${round_name}_scratch.def
