source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)

switch -- $step {
  abstract {
    read_db $build_dir/final.odb
    set block [ord::get_db_block]

    # ABSTRACT
    # The writer closes every layer in use over the whole block, met5 too. The met5 closure
    # is replaced by the supply straps, cut back where the supply pins sit at their ends, so
    # that the chip's grid can reach the pins between them.
    set lef $views_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set straps {}
    foreach name [list $power_net $ground_net] {
      set pins {}
      foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] { lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
      foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
          set west [$wire xMin]
          set east [$wire xMax]
          foreach pin $pins {
            lassign $pin x0 y0 x1 y1
            if {$y0 > [$wire yMin] || $y1 < [$wire yMax]} continue
            if {$x0 <= $west && $x1 > $west} { set west $x1 }
            if {$x1 >= $east && $x0 < $east} { set east $x0 }
          }
          lappend straps [format "     RECT  %s %s %s %s ;" {*}[lmap value [list $west [$wire yMin] $east [$wire yMax]] {ord::dbu_to_microns $value}]]
        }
      }
    }
    if {![llength $straps]} { error "no met5 straps on $power_net or $ground_net" }
    set file [open $lef]
    set text [read $file]
    close $file
    set obstruction [string first "\n  OBS\n" $text]
    if {$obstruction < 0 || [regsub {\n    LAYER met5 ;\n     RECT [^\n]*\n} [string range $text $obstruction end] \
        "\n    LAYER met5 ;\n[join $straps \n]\n" obstructions] != 1} {
      error "no single met5 obstruction in $lef"
    }
    set file [open $lef w]
    puts -nonewline $file "[string range $text 0 $obstruction-1]$obstructions"
    close $file
    puts "met5 in $lef: [llength $straps] straps of $power_net and $ground_net"

    # NETLISTS
    # The logical netlist leaves out the taps, fill and decap that the layout holds; the LVS
    # netlist keeps every cell and the supply connections.
    set physical {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *decap* [$master getName]]} {
        dict set physical [$master getName] 1
      }
    }
    puts "left out of the logical netlist: [lsort [dict keys $physical]]"
    write_verilog -remove_cells [dict keys $physical] $views_dir/$design.v
    write_verilog -include_pwr_gnd $views_dir/${design}_lvs.v
  }

  model {
    # TIMING MODEL
    # One corner a run: with several loaded, the fast model takes the slow corner's
    # clock-to-output. The SDC has no driving cell, since the one on the clock port would
    # be counted into every arc.
    set corner $::env(VIEWS_CORNER)
    read_liberty $cell_dir/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty $macro_lib
    read_db $build_dir/final.odb
    read_sdc $::env(VIEWS_SDC)
    read_spef $build_dir/spef/$corner.spef
    report_checks -path_delay max -format end -group_path_count 1
    report_checks -path_delay min -format end -group_path_count 1
    write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
  }

  sdc {
    # INTEGRATION SDC
    # The project SDC is read as the flow reads it, with both corners and their
    # parasitics, so that each clock takes the same reference register.
    set mode $::env(VIEWS_MODE)
    set source_sdc $::env(VIEWS_SOURCE_SDC)
    read_db $build_dir/final.odb
    source flow/corners.tcl
    foreach corner [dict keys $corners] {
      read_spef -corner $corner $build_dir/spef/$corner.spef
    }
    set ::clock_tree_built 1
    set hold_corner [lindex [dict keys [dict filter $corners value min]] 0]
    source scripts/integration_sdc.tcl
    write_integration_sdc $source_sdc $views_dir/${design}_$mode.sdc $slow_corner $hold_corner \
      "the routed design in $build_dir/final.odb with its SPEF at [join [dict keys $corners] { and }]"
  }

  default { error "unknown step $step" }
}
