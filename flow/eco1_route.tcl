source flow/settings.tcl
source flow/eco1_settings.tcl
set_thread_count $threads

# A scratch session from the DEF: the router's incremental mode would move the release
# clock wires, so they are held here as special wiring, and the wiring of the other nets
# is spliced back into the patched layout afterwards. The first round routes the patched
# layout, the second the repairs made with the first round's parasitics.
set round_name $::env(ECO_ROUTE_ROUND)
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $build_dir/$::env(ECO_ROUTE_IN)
source flow/eco1_connect.tcl
set_routing_layers -signal $signal_layers
source flow/padding.tcl
set block [ord::get_db_block]

# HELD CLOCK WIRES
set file [open $build_dir/$::env(ECO_ROUTE_CHANGED)]
set changed [dict create]
foreach name [split [read $file] \n] {
  if {$name ne ""} { dict set changed $name 1 }
}
close $file

set held {}
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      # A patch of odd size can't be written as special wiring, so it grows by 5 nm, one grid step; as
      # an obstacle that is on the safe side, and the release wiring is spliced back.
      set box [$shape getBox]
      set x2 [expr {[$box xMax] + 5 * (([$box xMax] - [$box xMin]) % 2)}]
      set y2 [expr {[$box yMax] + 5 * (([$box yMax] - [$box yMin]) % 2)}]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] $x2 $y2 NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held [$net getName]
}
set file [open $build_dir/${round_name}_held_nets.txt w]
puts $file [join [lsort $held] \n]
close $file
puts "route: [llength $held] clock nets held as special wiring, [dict size $changed] nets to route"

# ROUTE
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -keep_to_tracks -congestion_report_file $report_dir/eco1_${round_name}_congestion.rpt

# A marker whose only sources are held clock nets lies on the grown obstacle that stands in
# for the release wiring, which is spliced back unchanged, so it is counted apart. Every
# other marker fails the route.
proc route_round {round} {
  global report_dir seed round_name held
  set drc $report_dir/eco1_${round_name}_drc.rpt
  file delete $drc
  detailed_route -output_drc $drc -or_seed $seed -verbose 1
  set violations 0
  set on_held 0
  if {[file exists $drc]} {
    set file [open $drc]
    set text [read $file]
    close $file
    foreach sources [regexp -all -inline -line {^\s*srcs:.*$} $text] {
      set names [lrange $sources 1 end]
      set only_held [expr {[llength $names] > 0}]
      foreach name $names {
        if {![string match net:* $name] || [lsearch -exact $held [string range $name 4 end]] < 0} {
          set only_held 0
        }
      }
      if {$only_held} { incr on_held } else { incr violations }
    }
    if {$violations + $on_held != [regexp -all -line {^violation type} $text]} {
      error "$drc: a marker without a sources line"
    }
  }
  puts "eco $round_name round $round: $on_held markers on held clock wiring alone, not counted"
  set antennas [check_antennas -report_file $report_dir/eco1_${round_name}_antennas_$round.rpt]
  puts "eco $round_name round $round: $violations violations, $antennas antenna violations"
  list $violations $antennas
}

# Antennas are repaired on what the new routes break, a round at a time, with every
# other cell locked.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set round 0
lassign [route_round $round] violations antennas
while {$antennas && !$violations && $round < 3} {
  incr round
  global_route -start_incremental
  repair_antennas $diode_cell -ratio_margin 30
  detailed_placement
  global_route -end_incremental
  lassign [route_round $round] violations antennas
}
if {$violations || $antennas} {
  write_def $build_dir/${round_name}_failed.def
  error "the ECO route left $violations violations and $antennas antenna violations"
}

foreach inst $locked { $inst setPlacementStatus PLACED }

# FILL
filler_placement $fill_cells
source flow/eco1_connect.tcl
write_def $build_dir/${round_name}_scratch.def
