source flow/settings.tcl
source flow/eco2_settings.tcl
set_thread_count $threads

# A scratch session: every net but the changed ones is held as special wiring, so the
# router sees the release wires as fixed shapes and routes only the changed nets. Their
# new wiring is then spliced into release 1.3's DEF, where every other net keeps its own.
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $build_dir/patch.def
source flow/eco1_connect.tcl
source flow/padding.tcl
set block [ord::get_db_block]

set file [open $build_dir/changed_nets.txt]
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
      set x2 [expr {[$box xMax] + 5 * (([$box xMax] - [$box xMin]) % 2)}]
      set y2 [expr {[$box yMax] + 5 * (([$box yMax] - [$box yMin]) % 2)}]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] $x2 $y2 NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco2 route: $held nets held as special wiring, [dict size $changed] nets to route"

# ROUTE
# The new wires stay on met1 to met3. Every other net is held, so the only pins that the
# router must reach are those of the changed nets.
set_routing_layers -signal $eco_signal_layers
foreach {layer adjustment} $routing_adjustments {
  if {$layer ne "met4"} { set_global_routing_layer_adjustment $layer $adjustment }
}
global_route -congestion_report_file $report_dir/eco2_congestion.rpt
set drc $report_dir/eco2_route_drc.rpt
file delete $drc
detailed_route -output_drc $drc -or_seed $seed -verbose 1

# Markers among the held wires alone come from their conversion to special wiring, whose
# patches grow by a grid step and whose rules differ. Markers are counted here by whether
# a changed net or its new wiring (within 0.5 um) takes part, and the spliced DEF gets the
# full check in the finish stage.
set margin [ord::microns_to_dbu 0.5]
set changed_boxes {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} { error "changed net $name was not routed" }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    lappend changed_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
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
      if {[dict exists $changed [regsub {^net:} $source {}]]} { set near 1 }
    }
    lassign [lmap value [list $x1 $y1 $x2 $y2] { ord::microns_to_dbu $value }] bx1 by1 bx2 by2
    foreach box $changed_boxes {
      lassign $box cx1 cy1 cx2 cy2
      if {$bx1 <= $cx2 && $cx1 <= $bx2 && $by1 <= $cy2 && $cy1 <= $by2} { set near 1 }
    }
    if {$near} {
      puts "eco2 route: marker $kind on $layer at ($x1, $y1) by a changed net"
      incr changed_markers
    } else {
      incr held_markers
    }
  }
  if {$changed_markers + $held_markers != [regexp -all -line {^violation type} $text]} {
    error "unparsed markers in $drc"
  }
}
set antennas [check_antennas -report_file $report_dir/eco2_route_antennas.rpt]
puts "eco2 route: $changed_markers markers by changed nets, $held_markers among held wires only, $antennas antenna violations"
write_def $build_dir/route_scratch.def
