source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set step $::env(CHECK_STEP)
set view_corners $::env(VIEW_CORNERS)
set hold_corner [lindex [dict keys [dict filter $corners value min]] 0]

set passed 0
set failed 0
proc verdict {ok item detail} {
  global passed failed
  if {$ok} { incr passed } else { incr failed }
  puts [format "%s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc finish {} {
  global passed failed step
  puts "$passed passed, $failed failed"
  if {$failed} { exit 1 }
  puts "PASS views $step"
}

# A view given by the environment wins over the one in the views folder.
proc view {variable path} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} { set path $::env($variable) }
  if {![file readable $path] || [file size $path] == 0} {
    verdict 0 "view present" "$path is missing or empty"
    finish
  }
  return $path
}

# Ports of the netlist's top module, as {direction msb lsb name}.
proc netlist_ports {netlist} {
  set file [open $netlist]
  set text [read $file]
  close $file
  set declarations [string range $text 0 [string first "\n wire " $text]]
  set ports {}
  foreach {- direction msb lsb name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $declarations] {
    lappend ports [list $direction $msb $lsb $name]
  }
  return $ports
}

proc port_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port direction msb lsb name
    if {$msb eq ""} { lappend bits $name; continue }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} { lappend bits "$name\[$bit\]" }
  }
  return $bits
}

proc um {value} { ord::dbu_to_microns $value }

# Size and pins of the macro in a LEF abstract, each pin as its direction, use and
# shapes by layer. Antenna areas follow the wiring inside the block and are left out.
proc lef_footprint {path} {
  set size ""
  set pins {}
  set pin ""
  set file [open $path]
  while {[gets $file line] >= 0} {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$pin eq ""} {
      regexp {^SIZE (\S+) BY (\S+) ;$} $line -> width height
      if {[regexp {^PIN (\S+)$} $line -> pin]} { dict set pins $pin {} }
      continue
    }
    if {$line eq "END $pin"} {
      dict set pins $pin [lsort [dict get $pins $pin]]
      set pin ""
    } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
      continue
    } elseif {[string match "RECT *" $line] || [string match "POLYGON *" $line]} {
      dict lappend pins $pin "$layer $line"
    } elseif {![string match ANTENNA* $line] && $line ni {PORT END}} {
      dict lappend pins $pin $line
    }
  }
  close $file
  if {[info exists width]} { set size "$width x $height" }
  list $size $pins
}

proc left_out {items reference} {
  set missing {}
  foreach item $items { if {$item ni $reference} { lappend missing $item } }
  return $missing
}

proc listed {items} { expr {[llength $items] ? $items : "none"} }

switch -- $step {
  block {
    # WRAPPER
    # One instance of the block, every port taken straight to a top port of the same name.
    set lef [view CHECK_LEF $views_dir/$design.lef]
    set netlist [view CHECK_NETLIST $views_dir/$design.v]
    set sdc [view CHECK_SDC $views_dir/${design}_func.sdc]
    set models [lmap corner $view_corners { view CHECK_LIB_$corner $views_dir/${design}_$corner.lib }]
    set ports [netlist_ports $netlist]
    set wrapper $views_dir/check/${design}_wrapper.v
    file mkdir [file dirname $wrapper]
    set file [open $wrapper w]
    puts $file "module ${design}_wrapper ([join [lmap port $ports {lindex $port 3}] {, }]);"
    foreach port $ports {
      lassign $port direction msb lsb name
      puts $file "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
    }
    puts $file "\n  $design u_block ("
    puts $file [join [lmap port $ports { format "    .%s(%s)" [lindex $port 3] [lindex $port 3] }] ",\n"]
    puts $file "  );\nendmodule"
    close $file

    # ABSTRACT
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      verdict 0 "lef class" "no macro $design in $lef"
      finish
    }
    set width [$master getWidth]
    set height [$master getHeight]
    verdict [expr {[$master getType] eq "BLOCK"}] "lef class" "[$master getName] is [$master getType], [um $width] x [um $height] um"

    set signal_pins {}
    set supply_pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} { lappend supply_pins $mterm } else { lappend signal_pins $mterm }
    }
    set expected [port_bits $ports]
    set found [lmap mterm $signal_pins { $mterm getName }]
    set missing [left_out $expected $found]
    set extra [left_out $found $expected]
    verdict [expr {![llength $missing] && ![llength $extra]}] "lef pins" \
      "[llength $found] signal pins for [llength $expected] netlist ports; missing: [listed $missing]; extra: [listed $extra]"

    # FOOTPRINT
    # Where the block must fit another build's slot, its size and every pin, supplies
    # included, must be that build's.
    if {[info exists ::env(CHECK_REFERENCE_LEF)] && $::env(CHECK_REFERENCE_LEF) ne ""} {
      set reference [view CHECK_REFERENCE_LEF ""]
      lassign [lef_footprint $lef] size pins
      lassign [lef_footprint $reference] reference_size reference_pins
      verdict [expr {$size ne "" && $size eq $reference_size}] "reference size" \
        "[expr {$size eq "" ? "no size" : "$size um"}], [expr {$reference_size eq "" ? "no size" : "$reference_size um"}] in $reference"
      set changed {}
      dict for {name shapes} $pins {
        if {[dict exists $reference_pins $name] && [dict get $reference_pins $name] ne $shapes} { lappend changed $name }
      }
      set missing [left_out [dict keys $reference_pins] [dict keys $pins]]
      set extra [left_out [dict keys $pins] [dict keys $reference_pins]]
      verdict [expr {[dict size $pins] && ![llength $changed] && ![llength $missing] && ![llength $extra]}] "reference pins" \
        "[dict size $pins] pins against [dict size $reference_pins] in $reference; changed: [listed $changed]; missing: [listed $missing]; extra: [listed $extra]"
    }

    set layers {}
    set inside {}
    foreach mterm $signal_pins {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict incr layers [[$box getTechLayer] getName]
          if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} { lappend inside [$mterm getName] }
        }
      }
    }
    verdict [expr {![llength $inside]}] "pin positions" "shapes by layer: $layers; off the edge: [listed [lsort -unique $inside]]"

    set supplies {}
    set off_met5 0
    foreach mterm $supply_pins {
      set shapes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { dict incr shapes [[$box getTechLayer] getName] }
      }
      lappend supplies "[$mterm getName] [$mterm getSigType] $shapes"
      if {[dict keys $shapes] ne "met5"} { incr off_met5 }
    }
    set names [lmap mterm $supply_pins { $mterm getName }]
    verdict [expr {![llength [left_out [list $power_net $ground_net] $names]] && !$off_met5}] "supply pins" [join $supplies ", "]

    set covered {}
    set met5_boxes 0
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      if {$layer eq "met5"} { incr met5_boxes; set met5_width [$box getDY] }
      if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} { lappend covered $layer }
    }
    verdict [expr {![llength [left_out {met1 met2 met3 met4} $covered]]}] "obstructions" "closed over the block: [lsort $covered]"
    verdict [expr {$met5_boxes > 0 && "met5" ni $covered}] "met5 grid" \
      "$met5_boxes met5 straps[expr {$met5_boxes ? " of [um $met5_width] um" : ""}], met5 [expr {"met5" in $covered ? "closed" : "open"}] between them"

    define_corners {*}$view_corners
    foreach corner $view_corners model $models {
      read_liberty -corner $corner $cell_dir/lib/sky130_fd_sc_hd__$corner.lib
      read_liberty -corner $corner $macro_lib
      read_liberty -corner $corner $model
    }
    read_verilog $wrapper
    link_design ${design}_wrapper
    set block [ord::get_db_block]
    set instance [$block findInst u_block]

    # PLACEMENT
    # The block is placed 100 um inside a die of its own, and the top ports are routed to
    # its pins on the layers met1 to met5.
    set margin 100.0
    set die [list 0 0 [expr {[um $width] + 2 * $margin}] [expr {[um $height] + 2 * $margin}]]
    initialize_floorplan -die_area $die -core_area [list 20 20 [expr {[lindex $die 2] - 20}] [expr {[lindex $die 3] - 20}]] -site $site
    make_tracks
    place_macro -macro_name u_block -location [list $margin $margin] -orientation R0
    verdict [expr {[$instance isPlaced]}] "placement" "u_block [$instance getPlacementStatus] at [lmap value [$instance getOrigin] {um $value}] um in a die of [lrange $die 2 3] um"
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
    set_routing_layers -signal met1-met5
    global_route
    set open_nets {}
    foreach net [$block getNets] {
      if {[llength [$net getITerms]] && ![llength [$net getGuides]]} { lappend open_nets [$net getName] }
    }
    verdict [expr {![llength $open_nets]}] "global route" "[llength [$block getNets]] nets to the block's pins, [llength $open_nets] without a route"

    # TIMING
    # The integration SDC is read on the wrapper. Every output must be reached from a clock
    # pin of the block, and every input that is neither a clock nor held constant must end
    # in a setup check of the block. Min budgets belong to the hold corner only.
    read_sdc $sdc
    set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
    set timed {}
    foreach bit [port_bits $ports] {
      if {[get_property [get_ports $bit] direction] eq "output"} {
        lappend timed $bit
      } elseif {$bit ni $clock_ports && [sta::pin_sim_logic_value [get_pins u_block/$bit]] eq "X"} {
        lappend timed u_block/$bit
      }
    }
    foreach corner $view_corners {
      set ends {}
      foreach delay {max min} {
        set worst($delay) ""
        foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 -endpoint_path_count 1] {
          if {$delay eq "max"} { lappend ends [get_full_name [$end pin]] }
          if {$worst($delay) eq "" || [$end slack] < $worst($delay)} { set worst($delay) [$end slack] }
        }
      }
      set untimed [left_out $timed $ends]
      set slack [expr {$worst(max) eq "" ? "none" : [format "%.3f ns" [expr {$worst(max) * 1e9}]]}]
      if {$corner eq $hold_corner && $worst(min) ne ""} { append slack [format ", worst hold %.3f ns" [expr {$worst(min) * 1e9}]] }
      verdict [expr {[llength $ends] && ![llength $untimed]}] "arcs $corner" \
        "[llength $ends] of [llength $timed] ports timed through the block, worst setup $slack; untimed: [listed $untimed]"

      # Every clock of the SDC must be at least as slow as the model's least period for
      # its pin at this corner.
      set report $views_dir/check/min_period_$corner.rpt
      file delete $report
      report_check_types -min_period -verbose -max_count 1000 -scenes $corner > $report
      set file [open $report]
      set text [read $file]
      close $file
      set periods {}
      set short 0
      foreach clock [all_clocks] {
        set port [get_full_name [lindex [get_property $clock sources] 0]]
        set period [format %.3f [get_property $clock period]]
        if {![regexp "Pin: u_block/$port\\s+\\S+\\s+period\\s+-(\\S+)\\s+min period\\s+-+\\s+\\S+\\s+slack \\((\\w+)\\)" $text -> least status]} {
          lappend periods "[get_name $clock] $period ns (no least period in the model)"
          incr short
          continue
        }
        lappend periods "[get_name $clock] $period ns (least $least)"
        if {$status ne "MET"} { incr short }
      }
      verdict [expr {[llength $periods] && !$short}] "period $corner" [join $periods ", "]
    }
    report_checks -path_delay max -scenes [lindex $view_corners 0] -to [get_pins u_block/* -filter "direction == input"] -format full_clock_expanded
    report_checks -path_delay max -scenes [lindex $view_corners 0] -to [all_outputs] -format full_clock_expanded
    finish
  }

  sdc {
    # INTEGRATION SDC ON THE NETLIST
    # A name that the netlist lacks is an STA warning, which the make rule turns into a
    # failure.
    set mode $::env(CHECK_MODE)
    set sdc [view CHECK_SDC $views_dir/${design}_$mode.sdc]
    set netlist [view CHECK_NETLIST $views_dir/$design.v]
    source flow/libraries.tcl
    read_verilog $netlist
    link_design $design
    read_sdc $sdc
    set file [open $sdc]
    set text [read $file]
    close $file
    verdict [expr {[string first /opt/ $text] < 0 && ![regexp -line {^\s*source\s} $text]}] "self-contained" "no sourced files and no installed paths in $sdc"
    set generated [regexp {^# Generated by (\S+)} $text -> generator]
    verdict $generated "generated" [expr {$generated ? "by $generator" : "no generator named on the first line"}]
    set source_sdc [view CHECK_SOURCE_SDC ""]
    set file [open $source_sdc]
    set project_clocks [regexp -all -line {^\s*create_clock\s} [read $file]]
    close $file
    verdict [expr {[llength [all_clocks]] == $project_clocks}] clocks \
      "[lmap clock [all_clocks] { get_name $clock }], $project_clocks in $source_sdc"
    report_checks -path_delay min_max -format end -group_path_count 1
    finish
  }

  parasitics {
    # SPEF AT EACH CORNER
    set netlist [view CHECK_NETLIST $views_dir/$design.v]
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $macro_lef
    define_corners {*}$view_corners
    foreach corner $view_corners {
      read_liberty -corner $corner $cell_dir/lib/sky130_fd_sc_hd__$corner.lib
      read_liberty -corner $corner $macro_lib
    }
    read_verilog $netlist
    link_design $design
    foreach corner $view_corners {
      set spef [view CHECK_SPEF_$corner $views_dir/spef/$corner.spef]
      read_spef -corner $corner $spef
      with_output_to_variable text { report_parasitic_annotation -report_unannotated }
      if {![regexp {Found (\d+) unannotated drivers} $text -> count] || ![regexp {Found (\d+) partially} $text -> partial]} {
        verdict 0 "spef $corner" "no annotation report"
        continue
      }
      regexp {unannotated drivers\.(.*?)Found \d+ partially} $text -> listed
      # Drivers whose outputs go nowhere, such as tie cells and antenna loads, have no
      # wire to annotate.
      set loaded {}
      foreach name [string trim $listed] {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net in {"" NULL}} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend loaded $name }
      }
      verdict [expr {![llength $loaded] && $partial == 0}] "spef $corner" \
        "$spef: [expr {$count - [llength $loaded]}] unannotated drivers without loads, [llength $loaded] with loads[expr {[llength $loaded] ? " ([lrange $loaded 0 4])" : ""}], $partial partly annotated"
    }
    finish
  }

  lvs {
    # LVS NETLIST
    # Every cell of the layout, with each supply pin on the block's own supply nets.
    set netlist [view CHECK_NETLIST $views_dir/${design}_lvs.v]
    set def $build_dir/final.def
    source flow/libraries.tcl
    read_verilog $netlist
    link_design $design
    set block [ord::get_db_block]

    set file [open $def]
    while {[gets $file line] >= 0 && ![regexp {^COMPONENTS (\d+) ;} $line -> layout_count]} {}
    close $file
    set kinds {}
    set supply_pins 0
    foreach instance [$block getInsts] {
      set master [$instance getMaster]
      dict incr kinds [string map {CORE_SPACER fill CORE_WELLTAP tap CORE_ANTENNACELL diode BLOCK macro CORE logic} [$master getType]]
      foreach mterm [$master getMTerms] { if {[$mterm getSigType] in {POWER GROUND}} { incr supply_pins } }
    }
    set count [llength [$block getInsts]]
    verdict [expr {[info exists layout_count] && $count == $layout_count}] "cells" \
      "$count in the netlist, [expr {[info exists layout_count] ? $layout_count : "none"}] in $def: $kinds"
    set connected 0
    foreach name [list $power_net $ground_net] {
      set net [$block findNet $name]
      if {$net ne "NULL"} { incr connected [llength [$net getITerms]] }
    }
    verdict [expr {$connected == $supply_pins}] "supply pins" "$connected of $supply_pins cell supply pins on $power_net and $ground_net"
    set bterms {}
    foreach name [list $power_net $ground_net] { if {[$block findBTerm $name] ne "NULL"} { lappend bterms $name } }
    verdict [expr {[llength $bterms] == 2}] "supply ports" "ports: $bterms"
    finish
  }

  default { error "unknown check $step" }
}
