# SCAN STITCH
# Flops are sorted into chains by clock: six on clk_smp and one each on clk_sys and
# clk_ring. Each chain covers one slab of its flops by x and runs up and down it in an even
# number of bands, so it starts and ends near the scan pins on the south edge.
set block [ord::get_db_block]

# The clock port behind a flop: back through buffers, inverters and clock gates.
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

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Up the first band, down the second, and so on.
proc serpentine {flops bands} {
  set sorted [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[centre $flop] }]]
  set count [llength $sorted]
  set ordered {}
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $count / $bands}]
    set last [expr {($band + 1) * $count / $bands - 1}]
    set slice [lsort -integer -index 2 [lrange $sorted $first $last]]
    if {$band % 2} { set slice [lreverse $slice] }
    lappend ordered {*}[lmap entry $slice { lindex $entry 0 }]
  }
  return $ordered
}

# FLOPS BY CLOCK
set flops [dict create]
# Spare flops have their clock tied low and join no chain.
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
  dict lappend flops [clock_port [$inst findITerm CLK]] $inst
}
foreach clock [lsort -unique $scan_chain_clocks] {
  if {![dict exists $flops $clock]} { error "no flops found on $clock" }
}
foreach clock [dict keys $flops] {
  if {$clock ni $scan_chain_clocks} { error "[llength [dict get $flops $clock]] flops on '$clock', which has no chain" }
}

# CHAINS
set chains {}
foreach clock [lsort -unique $scan_chain_clocks] {
  set count [llength [lsearch -all $scan_chain_clocks $clock]]
  set members [dict get $flops $clock]
  set by_x [lsort -integer -index 1 [lmap flop $members { list $flop {*}[centre $flop] }]]
  set total [llength $by_x]
  for {set part 0} {$part < $count} {incr part} {
    set slab [lrange $by_x [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    dict lappend chains $clock [serpentine [lmap entry $slab { lindex $entry 0 }] 4]
  }
}

# No chain may end on a synchronizer's first stage, which would then drive a port.
proc last_not_first_stage {chain} {
  global sync_first_stage
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![regexp $sync_first_stage [[lindex $chain $index] getName]]} break
  }
  if {$index < 0} { error "chain holds only first stages" }
  set flop [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $flop]]
}

# WIRING
set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set index 0
set used [dict create]
foreach clock $scan_chain_clocks {
  set position [expr {[dict exists $used $clock] ? [dict get $used $clock] : 0}]
  dict set used $clock [expr {$position + 1}]
  set chain [last_not_first_stage [lindex [dict get $chains $clock] $position]]

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $chain {
    [$flop findITerm SCD] connect $net
    [$flop findITerm SCE] connect $scan_enable_net
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_[$flop getName]"]
      $q connect $net
    }
  }

  # The RTL ties scan_out low; the chain's last Q takes the port over.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match *conb* [[$tie getMaster] getName]]} {
        set idle 1
        foreach other [$tie getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set idle 0 }
        }
        if {$idle} { odb::dbInst_destroy $tie }
      }
    }
    odb::dbNet_destroy $old
  }
  puts [format "scan chain %d: %-8s %5d flops" $index $clock [llength $chain]]
  incr index
}
