# BRANCH BALANCE
# The tree builder balances each branch on its own. The branch that reaches farthest (the
# buffer write region along the spine, the read side on clk_sys) sets the mean, and the
# others get delay cells ahead of their root, timed at the slow corner. Ahead of the root
# each cell drives one pin, so its delay is close to the light-load figure.
set block [ord::get_db_block]

proc clock_input {inst} {
  set iterm [$inst findITerm CLK]
  expr {$iterm eq "NULL" ? [$inst findITerm A] : $iterm}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "[$inst getName] has no output"
}

# Register and macro clock pins below a root, through the tree's buffers.
proc branch_sinks {root} {
  set sinks {}
  set nets [list [[output_iterm $root] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set inputs 0
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} { incr inputs }
      }
      if {![$master isBlock] && ![$master isSequential] && $inputs == 1} {
        lappend nets [[output_iterm $inst] getNet]
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Mean of the early and late arrival, without derates, at the slow corner.
proc branch_mean {sinks} {
  global slow_corner
  set total 0.0
  foreach pin $sinks {
    with_output_to_variable text { report_arrival -scene $slow_corner -digits 6 [get_pins $pin] }
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
      error "no clock arrival at $pin"
    }
    set total [expr {$total + ($early + $late) / 2}]
  }
  expr {$total / [llength $sinks]}
}

# The roots and their input nets are held against repair, so they are let go while delay
# cells go in ahead of them.
unset_timing_derate
set held_nets [lsort -unique [lmap name [concat {*}[dict values $balance_roots]] {
  [[clock_input [$block findInst $name]] getNet] getName
}]]
unset_dont_touch [concat {*}[dict values $balance_roots]]
unset_dont_touch $held_nets
set delay_instances {}
foreach {clock roots} $balance_roots {
  set sinks [dict create]
  set means [dict create]
  foreach name $roots {
    set root [$block findInst $name]
    dict set sinks $name [branch_sinks $root]
    dict set means $name [branch_mean [dict get $sinks $name]]
  }
  set target [tcl::mathfunc::max {*}[dict values $means]]
  foreach name $roots {
    set root [$block findInst $name]
    set location [lmap value [$root getLocation] { ord::dbu_to_microns $value }]
    set start [dict get $means $name]
    set mean $start
    set cells 0
    # The latest branch sets the insertion delay, so a cell may overshoot by little.
    while {$target - $mean > $balance_tolerance && $cells < 8} {
      set deficit [expr {$target - $mean}]
      set choice ""
      foreach {master delay} $delay_cells {
        if {$delay <= $deficit + $balance_overshoot} {
          set choice $master
          break
        }
      }
      if {$choice eq ""} break
      set pin [clock_input $root]
      set cell [insert_buffer -load_pins [get_pins [$root getName]/[[$pin getMTerm] getName]] \
        -buffer_cell $choice -location $location -buffer_name ${clock}_balance]
      lappend delay_instances $cell
      set mean [branch_mean [dict get $sinks $name]]
      incr cells

      # A cell that carries the branch past the latest one is swapped for smaller ones.
      set smaller [lrange $delay_cells [expr {[lsearch -exact $delay_cells $choice] + 2}] end]
      foreach {master delay} $smaller {
        if {$mean <= $target + $balance_overshoot} break
        replace_cell $cell $master
        set mean [branch_mean [dict get $sinks $name]]
      }
    }
    puts [format "balance %-8s %-28s %5d sinks %7.3f -> %7.3f ns, target %7.3f, %d delay cells" \
      $clock $name [llength [dict get $sinks $name]] $start $mean $target $cells]
  }
}
set_dont_touch [concat {*}[dict values $balance_roots]]
set_dont_touch $held_nets
if {[llength $delay_instances]} { set_dont_touch $delay_instances }
read_sdc $func_sdc
