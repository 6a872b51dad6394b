source flow/settings.tcl

# INPUTS
# The starting area is counted from the floorplan, before taps and scan swap.
set placed_def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/place.def"}]
set floorplan_def [expr {[info exists ::env(CHECK_FLOORPLAN_DEF)] ? $::env(CHECK_FLOORPLAN_DEF) : "$build_dir/floorplan.def"}]

set passed 0
set failed 0
proc verdict {ok item detail} {
  global passed failed
  if {$ok} { incr passed } else { incr failed }
  puts [format "%s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

# A speed grade on release 1.0's footprint names a DEF of that release (footprint_reference
# in its settings file); every macro's origin and orientation and every pin's shapes are
# then compared with it. The release's own check has none.
set reference_def [expr {[info exists footprint_reference] ? $footprint_reference : ""}]

set inputs [list $tech_lef $cell_lef $macro_lef $placed_def $floorplan_def]
if {$reference_def ne ""} { lappend inputs $reference_def }
foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL missing input $file"
    puts "0 passed, 1 failed"
    exit 1
  }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $placed_def

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} { ord::dbu_to_microns $value }
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
# The die was frozen at RTL freeze. The figures stand here, not in the flow settings, so
# that an edit of the settings can't move the outline unseen.
set frozen_die {2978.04 1860.48}
set die_size [list [um [$die dx]] [um [$die dy]]]
set same [expr {abs([lindex $die_size 0] - [lindex $frozen_die 0]) < 0.005 && abs([lindex $die_size 1] - [lindex $frozen_die 1]) < 0.005 && [$die xMin] == 0 && [$die yMin] == 0}]
verdict $same "frozen die" [format "%.2f x %.2f um (frozen %.2f x %.2f)" {*}$die_size {*}$frozen_die]
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($ratio / $aspect - 1) <= 0.02}] outline [format "%.1f x %.1f um, %.4f:1 (plan %.2f:1)" [um [$die dx]] [um [$die dy]] $ratio $aspect]

# STARTING UTILIZATION
# Cells of the synthesized netlist, as the floorplan holds them before taps, plus macros.
set area 0.0
set netlist_cells 0
set file [open $floorplan_def]
set inside 0
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
  if {[string match "END COMPONENTS*" $line]} break
  if {!$inside || ![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} continue
  if {$master_name eq $tap_cell} continue
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "unknown cell $master_name in $floorplan_def" }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$master isBlock]} { incr netlist_cells }
}
close $file
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start [expr {100.0 * $area / $core_area}]
verdict [expr {abs($start - 100.0 * $utilization) <= 1.0}] utilization [format "%.2f %% of %.0f um2 (plan %.0f %%)" $start $core_area [expr {100.0 * $utilization}]]

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict [expr {[llength $macros] == 8}] "macro count" "[llength $macros] of 8"

set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set grid [$::db getTech]
set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set location [$inst getLocation]
  set on_grid [expr {[lindex $location 0] % $grid == 0 && [lindex $location 1] % $grid == 0}]
  verdict [expr {$inside && $on_grid}] "macro place" "$name at [um [$box xMin]] [um [$box yMin]][expr {$inside ? "" : ", outside the core"}][expr {$on_grid ? "" : ", off the manufacturing grid"}]"

  set north [expr {[$box yMin] > $centre_y}]
  set planned [expr {$north ? $north_orientation : $south_orientation}]
  set clock [[$inst findITerm clk0] getBBox]
  set spine_edge [expr {$north ? [$box yMin] : [$box yMax]}]
  set facing [expr {abs(([$clock yMin] + [$clock yMax]) / 2 - $spine_edge) < [ord::microns_to_dbu 2.0]}]
  verdict [expr {[$inst getOrient] eq $planned && $facing}] "macro orientation" "$name [$inst getOrient] (plan $planned), clk0 [expr {$facing ? "faces" : "does not face"}] the spine"
}

# CHANNELS
set least [ord::microns_to_dbu $column_channel]
foreach inst $macros {
  set box [$inst getBBox]
  set gaps [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
    [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]]
  foreach other $macros {
    if {$other eq $inst} continue
    set far [$other getBBox]
    if {[$far yMin] < [$box yMax] && [$far yMax] > [$box yMin] && [$far xMin] >= [$box xMax]} {
      lappend gaps [expr {[$far xMin] - [$box xMax]}]
    }
    if {[$far xMin] < [$box xMax] && [$far xMax] > [$box xMin] && [$far yMin] >= [$box yMax]} {
      lappend gaps [expr {[$far yMin] - [$box yMax]}]
    }
  }
  set narrowest [tcl::mathfunc::min {*}$gaps]
  verdict [expr {$narrowest >= $least}] channels [format "%s: narrowest %.2f um (least %.1f)" [$inst getName] [um $narrowest] $column_channel]
}

# KEEP-OUTS
proc overlap {box area} {
  lassign $area x1 y1 x2 y2
  expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}
}
set halo [ord::microns_to_dbu $macro_halo]
set rows [$block getRows]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set keep [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  set has_halo [expr {[$inst getHalo] ne "NULL"}]
  if {$has_halo} {
    set h [$inst getHalo]
    set has_halo [expr {min([$h xMin], [$h yMin], [$h xMax], [$h yMax]) >= $halo}]
  }
  set crossing 0
  foreach row $rows {
    if {[overlap [$row getBBox] $keep]} { incr crossing }
  }
  verdict [expr {$has_halo && $crossing == 0}] keep-out "[$inst getName]: halo [expr {$has_halo ? "set" : "missing"}], $crossing rows within [format %.1f $macro_halo] um"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach macro $macros {
    set box [$macro getBBox]
    set keep [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[overlap [$inst getBBox] $keep]} { incr intruders }
  }
}
verdict [expr {$intruders == 0}] "cells in keep-outs" "$intruders"
set blockages [llength [$block getBlockages]]
verdict [expr {$blockages >= 3}] "channel blockages" "$blockages placement blockages"

# PINS
proc edge_of {box die} {
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  return inside
}
set misplaced {}
set wrong_layer {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set kind [$bterm getSigType]
  set planned ""
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set planned $side }
    }
  }
  if {$kind in {POWER GROUND}} { set planned {left right} }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr checked
      set edge [edge_of $box $die]
      if {$planned eq "" || $edge ni $planned} { lappend misplaced "$name:$edge" }
      set layer [[$box getTechLayer] getName]
      if {$kind ni {POWER GROUND} && $layer ni {met2 met3}} { lappend wrong_layer "$name:$layer" }
    }
  }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides" "$checked pin shapes, [llength $misplaced] off their side [lrange $misplaced 0 5]"
verdict [expr {[llength $wrong_layer] == 0}] "pin layers" "signal pins on met2 and met3, [llength $wrong_layer] elsewhere [lrange $wrong_layer 0 5]"

# ROUTING LAYERS
set high {}
set decoder [odb::new_dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    if {[[$decoder getLayer] getName] eq "met5"} {
      lappend high [$net getName]
      break
    }
  }
}
verdict [expr {$signal_layers eq "met1-met4" && [llength $high] == 0}] "signal layers" "flow setting $signal_layers, [llength $high] signal nets above met4"

# SCAN CHAINS
# Each chain is traced from scan_in through buffers and scan flops to scan_out.
proc single_input {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { incr inputs } }
  expr {$inputs == 1}
}
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    set input [expr {[string match *sdlclkp* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    set next [$cell findITerm $input]
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}
# The scan input and output pins reached from a net through buffers and inverters.
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[single_input $inst] && [regexp {__(buf|inv|clkbuf|clkinv|dlygate)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return $found
}

# Spare flops join no chain.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} { incr scan_flops }
}
set on_chains 0
for {set index 0} {$index < [llength $scan_chain_clocks]} {incr index} {
  set planned [lindex $scan_chain_clocks $index]
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set clocks {}
  set problem ""
  set last ""
  while {$problem eq ""} {
    if {$net eq "NULL"} { set problem "broken after $length flops"; break }
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set problem "[llength $loads] scan loads after $length flops: [lmap load $loads { expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [[lindex $load 1] getName]} }]"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} { set problem "ends on $object" }
      break
    }
    incr length
    set last [$object getName]
    set clock [clock_port [$object findITerm CLK]]
    if {$clock ni $clocks} { lappend clocks $clock }
    set net [[$object findITerm Q] getNet]
    if {$length > $scan_flops} { set problem "loops"; break }
  }
  if {$problem eq "" && $clocks ne [list $planned]} { set problem "clocks $clocks (plan $planned)" }
  if {$problem eq "" && [regexp $sync_first_stage $last]} { set problem "ends on the synchronizer stage $last" }
  incr on_chains $length
  verdict [expr {$problem eq "" && $length > 0}] "scan chain $index" "$length flops on [join $clocks ,] [expr {$problem eq "" ? "" : "($problem)"}]"
}
verdict [expr {$on_chains == $scan_flops && $scan_flops > 0}] "scan coverage" "$on_chains of $scan_flops scan flops on the chains"

# SCAN ENABLE TREE
set enable_net [[$block findBTerm $scan_enable] getNet]
set queue [list $enable_net]
set enables 0
set widest 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr sinks
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      incr enables
    } elseif {[single_input $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  set widest [expr {max($widest, $sinks)}]
}
set clock_gates 0
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} { incr clock_gates }
}
verdict [expr {$enables == $scan_flops + $clock_gates && $widest <= 64}] "scan_en tree" \
  "$enables SCE pins reached for $scan_flops scan flops and $clock_gates clock gates, widest net drives $widest pins"

# SPARE CELLS
# A build whose settings name spare cells (spare_cells) has groups of them placed by
# flow/spares.tcl. They are counted in each standard-cell area by where they stand, and
# every area must hold at least one group and its share by size to within one group.
if {[info exists spare_cells]} {
  set stack_west [$core xMax]
  set stack_east [$core xMin]
  set spine_south [$core yMin]
  set spine_north [$core yMax]
  foreach inst $macros {
    set box [$inst getBBox]
    set stack_west [expr {min($stack_west, [$box xMin])}]
    set stack_east [expr {max($stack_east, [$box xMax])}]
    if {[$box yMin] > $centre_y} {
      set spine_north [expr {min($spine_north, [$box yMin])}]
    } else {
      set spine_south [expr {max($spine_south, [$box yMax])}]
    }
  }
  set areas [dict create \
    west [list [$core xMin] [$core yMin] [expr {$stack_west - $halo}] [$core yMax]] \
    spine [list $stack_west [expr {$spine_south + $halo}] $stack_east [expr {$spine_north - $halo}]] \
    east [list [expr {$stack_east + $halo}] [$core yMin] [$core xMax] [$core yMax]]]

  set clearance [ord::microns_to_dbu $spare_clearance]
  set keep_outs [list [list [$core xMin] [expr {$centre_y - $clearance}] [$core xMax] [expr {$centre_y + $clearance}]]]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend keep_outs [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
          [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
      }
    }
  }

  set planned_contents [dict create $spare_tie 1]
  set group_size 0
  foreach {name count} $spare_cells {
    dict incr planned_contents $name $count
    incr group_size $count
  }
  set planned_contents [lsort -stride 2 [dict get $planned_contents]]
  set planned [expr {max(3, round($netlist_cells * $spare_share / $group_size))}]

  # Groups by name (spare_AREA_NN_CELL), each checked for its contents, its wiring (every
  # input on the tie cell's low output, every output open, but for the spares that the
  # settings list in use), its fixing and its place.
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_([a-z]+)_[0-9]+)_} [$inst getName] -> prefix]} { dict lappend groups $prefix $inst }
  }
  set by_area [dict map {name area} $areas { expr 0 }]
  set faults {}
  set in_use {}
  if {![info exists spares_in_use]} { set spares_in_use {} }
  foreach prefix [lsort -dictionary [dict keys $groups]] {
    set members [dict get $groups $prefix]
    set contents [dict create]
    set low NULL
    foreach inst $members {
      dict incr contents [[$inst getMaster] getName]
      if {[[$inst getMaster] getName] eq $spare_tie} { set low [[$inst findITerm LO] getNet] }
    }
    set problems {}
    if {[lsort -stride 2 [dict get $contents]] ne $planned_contents} { lappend problems contents }
    set box {}
    foreach inst $members {
      if {![$inst isFixed]} { lappend problems "[$inst getName] not fixed" }
      set cell [$inst getBBox]
      set corners [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
      if {[llength $box] == 0} { set box $corners }
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, [$cell xMin])}] [expr {min($y1, [$cell yMin])}] [expr {max($x2, [$cell xMax])}] [expr {max($y2, [$cell yMax])}]]
      if {[[$inst getMaster] getName] eq $spare_tie} continue
      set free 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {([$iterm isInputSignal] && ($low eq "NULL" || $net ne $low)) || ([$iterm isOutputSignal] && $net ne "NULL")} {
          set free 0
          if {[$inst getName] ni $spares_in_use} { lappend problems "[$inst getName]/[[$iterm getMTerm] getName] not free" }
        }
      }
      if {!$free} { lappend in_use [$inst getName] }
      if {$free && [$inst getName] in $spares_in_use} { lappend problems "[$inst getName] listed in use but free" }
    }
    set where ""
    dict for {name area} $areas {
      lassign $area ax1 ay1 ax2 ay2
      lassign $box x1 y1 x2 y2
      if {$x1 >= $ax1 && $y1 >= $ay1 && $x2 <= $ax2 && $y2 <= $ay2} { set where $name }
    }
    if {$where eq ""} {
      lappend problems "outside the areas"
    } else {
      dict incr by_area $where
      if {![string match spare_${where}_* $prefix]} { lappend problems "stands in the $where area" }
    }
    foreach keep_out $keep_outs {
      lassign $box x1 y1 x2 y2
      lassign $keep_out kx1 ky1 kx2 ky2
      if {$x1 < $kx2 && $kx1 < $x2 && $y1 < $ky2 && $ky1 < $y2} {
        lappend problems "within [format %.1f $spare_clearance] um of the centre line or a pin"
        break
      }
    }
    if {[llength $problems]} { lappend faults "$prefix: [lindex $problems 0]" }
  }

  set count [dict size $groups]
  verdict [expr {$count == $planned}] "spare count" [format "%d groups of %d cells and a tie, %.2f %% of %d synthesized cells (plan %d groups)" \
    $count $group_size [expr {100.0 * $count * $group_size / $netlist_cells}] $netlist_cells $planned]
  set sizes [dict map {name area} $areas {
    lassign $area x1 y1 x2 y2
    expr {double($x2 - $x1) * ($y2 - $y1)}
  }]
  set total [tcl::mathop::+ {*}[dict values $sizes]]
  dict for {name size} $sizes {
    set share [expr {$planned * $size / $total}]
    set here [dict get $by_area $name]
    verdict [expr {$here >= 1 && abs($here - max(1.0, $share)) < 1.0}] "spare groups $name" [format "%d groups (%.1f by the area's size)" $here $share]
  }
  verdict [expr {[lsort $in_use] eq [lsort $spares_in_use]}] "spares in use" \
    "[llength $in_use] in use [join $in_use ", "], [llength $spares_in_use] listed in the settings"
  verdict [expr {[llength $faults] == 0}] "spare contents" "$count groups checked, [llength $faults] faulty [join [lrange $faults 0 2] ", "]"
}

# RELEASE 1.0 FOOTPRINT
# The reference DEF is read as text: its COMPONENTS for the macros (a component is a macro
# when its master is a block in the LEF) and its PINS for the pin shapes, each shape moved
# by its port's placement and orientation. Pins of the layout are taken from the database,
# whose boxes are absolute. A power or ground pin is left out when the reference has none,
# as a floorplan from before the power grid.
if {$reference_def ne ""} {
  # DEF orientation to the database's name, and the shape transform of each.
  set def_orients {N R0 W R90 S R180 E R270 FN MY FW MXR90 FS MX FE MYR90}
  proc orient_point {orient px py} {
    switch -- $orient {
      N  { list $px $py }
      W  { list [expr {-$py}] $px }
      S  { list [expr {-$px}] [expr {-$py}] }
      E  { list $py [expr {-$px}] }
      FN { list [expr {-$px}] $py }
      FS { list $px [expr {-$py}] }
      FW { list $py $px }
      FE { list [expr {-$py}] [expr {-$px}] }
    }
  }
  proc unescape {name} { string map {\\ ""} $name }

  set ref_units ""
  set ref_macros [dict create]
  set ref_pins [dict create]
  set ref_problems {}
  set block_masters [dict create]
  set file [open $reference_def]
  set section ""
  set sections_read {}
  set entry ""
  while {[gets $file line] >= 0} {
    if {$section eq ""} {
      if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+) ;} $line -> ref_units]} continue
      if {[regexp {^(COMPONENTS|PINS) [0-9]+ ;} $line -> section]} { set entry "" }
      continue
    }
    if {[string match "END $section*" $line]} {
      lappend sections_read $section
      if {"COMPONENTS" in $sections_read && "PINS" in $sections_read} break
      set section ""
      continue
    }
    append entry " " [string trim $line]
    if {[string index $entry end] ne ";"} continue
    set entry [string trim $entry]
    if {$section eq "COMPONENTS"} {
      if {[regexp {^- (\S+) (\S+)} $entry -> name master_name]} {
        if {![dict exists $block_masters $master_name]} {
          set master [$db findMaster $master_name]
          dict set block_masters $master_name [expr {$master ne "NULL" && [$master isBlock]}]
        }
        if {[dict get $block_masters $master_name]} {
          if {[regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orient] && [dict exists $def_orients $orient]} {
            dict set ref_macros [unescape $name] [list $x $y [dict get $def_orients $orient]]
          } else {
            lappend ref_problems "component not understood: $entry"
          }
        }
      }
    } else {
      if {![regexp {^- (\S+) (.*);$} $entry -> name body]} {
        lappend ref_problems "pin not understood: $entry"
        set entry ""
        continue
      }
      set use [expr {[regexp {\+ USE (\S+)} $body -> use] ? $use : "SIGNAL"}]
      set ports [regexp -all -inline {\+ PORT(?:(?!\+ PORT).)*} $body]
      if {[llength $ports] == 0} { set ports [list $body] }
      set shapes {}
      foreach port $ports {
        if {[regexp {\+ (POLYGON|VIA) } $port]} { lappend ref_problems "pin $name: polygon or via shapes"; continue }
        if {![regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $port -> x y orient] || ![dict exists $def_orients $orient]} {
          lappend ref_problems "pin $name: no placement"
          continue
        }
        foreach {- layer x1 y1 x2 y2} [regexp -all -inline {\+ LAYER (\S+)(?: [^(]*)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $port] {
          lassign [orient_point $orient $x1 $y1] ax ay
          lassign [orient_point $orient $x2 $y2] bx by
          lappend shapes [list $layer [expr {$x + min($ax, $bx)}] [expr {$y + min($ay, $by)}] [expr {$x + max($ax, $bx)}] [expr {$y + max($ay, $by)}]]
        }
      }
      dict set ref_pins [unescape $name] [list $use [lsort $shapes]]
    }
    set entry ""
  }
  close $file

  set units [$block getDefUnits]
  verdict [expr {$ref_units == $units && [llength $ref_problems] == 0}] "footprint reference" \
    "$reference_def: [dict size $ref_macros] macros, [dict size $ref_pins] pins, $ref_units units a micron (layout $units)[expr {[llength $ref_problems] ? ", [llength $ref_problems] entries not understood: [lrange $ref_problems 0 2]" : ""}]"

  # MACROS: origin and orientation of each, and none missing or added.
  proc def_point {x y} { format "( %d %d )" $x $y }
  set seen {}
  foreach inst $macros {
    set name [unescape [$inst getName]]
    lappend seen $name
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    if {![dict exists $ref_macros $name]} {
      verdict 0 "footprint macro" "$name at [def_point $x $y] $orient, not in the reference"
      continue
    }
    lassign [dict get $ref_macros $name] rx ry rorient
    set changes {}
    if {$x != $rx || $y != $ry} { lappend changes [format "moved %.3f %.3f um" [um [expr {$x - $rx}]] [um [expr {$y - $ry}]]] }
    if {$orient ne $rorient} { lappend changes "turned" }
    verdict [expr {[llength $changes] == 0}] "footprint macro" [format "%s at %s %s, reference %s %s%s" $name [def_point $x $y] $orient \
      [def_point $rx $ry] $rorient [expr {[llength $changes] ? " ([join $changes {, }])" : ""}]]
  }
  foreach name [dict keys $ref_macros] {
    if {$name ni $seen} { verdict 0 "footprint macro" "$name of the reference is not in the layout" }
  }

  # PINS: the shapes and layers of each pin, one line for each pin that differs.
  set ref_has_power 0
  dict for {name pin} $ref_pins {
    if {[lindex $pin 0] in {POWER GROUND}} { set ref_has_power 1 }
  }
  set compared 0
  set skipped 0
  set differing 0
  set seen {}
  foreach bterm [$block getBTerms] {
    set name [unescape [$bterm getName]]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set shapes [lsort $shapes]
    lappend seen $name
    if {![dict exists $ref_pins $name]} {
      if {[$bterm getSigType] in {POWER GROUND} && !$ref_has_power} { incr skipped; continue }
      incr differing
      verdict 0 "footprint pin" "$name: [llength $shapes] shapes, not in the reference"
      continue
    }
    incr compared
    set ref_shapes [lindex [dict get $ref_pins $name] 1]
    if {$shapes ne $ref_shapes} {
      incr differing
      set only_layout [lmap shape $shapes { if {$shape in $ref_shapes} continue; set shape }]
      set only_ref [lmap shape $ref_shapes { if {$shape in $shapes} continue; set shape }]
      verdict 0 "footprint pin" "$name: layout [lrange $only_layout 0 1], reference [lrange $only_ref 0 1] ([llength $only_layout] and [llength $only_ref] shapes differ, layer x1 y1 x2 y2)"
    }
  }
  dict for {name pin} $ref_pins {
    if {$name ni $seen} {
      incr differing
      verdict 0 "footprint pin" "$name of the reference is not in the layout"
    }
  }
  if {$differing == 0} {
    verdict 1 "footprint pins" "$compared pins with the reference's shapes and layers[expr {$skipped ? ", $skipped power and ground pins not in the reference" : ""}]"
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
