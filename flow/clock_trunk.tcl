# CLK_SMP TRUNK
# Clock buffers at even steps along the die's centre line carry clk_smp from the west pin
# to the tap point, where the three gates and the root buffer of the ungated branch share
# one net. The tree builder later works only below them.
set block [ord::get_db_block]
set db [ord::get_db]
set port_net [[$block findBTerm $trunk_clock] getNet]
set pin_box [[lindex [[$block findBTerm $trunk_clock] getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

set gates [lmap name $clock_gates { $block findInst $name }]
set tap_x [[lindex $gates 0] getLocation]
set tap_y [lindex $tap_x 1]
set tap_x [lindex $tap_x 0]
set row [ord::microns_to_dbu $row_height]

# Region nets take the names of the regions.
foreach gate $gates region_net $region_nets {
  set net [[$gate findITerm GCLK] getNet]
  if {[$net getName] ne $region_net && [$block findNet $region_net] eq "NULL"} { $net rename $region_net }
}

# Buffers from the pin to the tap point. Each drives one run of at most a trunk step,
# the first from beside the pin, so that the trunk has as few stages as the runs allow.
set core [$block getCoreArea]
set first_x [expr {[$core xMin] + [ord::microns_to_dbu $trunk_pin_offset]}]
set trunk_master [$db findMaster $trunk_buffer]
set last_x [expr {$tap_x - [$trunk_master getWidth] - [ord::microns_to_dbu 2.76]}]
set count [expr {max(1, int(ceil(double($last_x - $first_x) / [ord::microns_to_dbu $trunk_step])))}]
set step [expr {($last_x - $first_x) / $count}]
set trunk_y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row) * $row}]
set site [ord::microns_to_dbu $site_width]

set sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} { lappend sinks $iterm }
}
set trunk_cells {}
set net $port_net
for {set index 0} {$index < $count} {incr index} {
  set x [expr {$first_x + $index * $step}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
  set y $trunk_y
  set buffer [odb::dbInst_create $block $trunk_master "${trunk_clock}_trunk_buffer_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block [expr {$index == $count - 1 ? $tap_net : "${trunk_clock}_trunk_$index"}]]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  lappend trunk_cells $buffer
}

# Gates on the tap net, and the ungated branch behind a root buffer beside them.
set root [odb::dbInst_create $block [$db findMaster $ungated_root_buffer] $ungated_root]
set gate_box [[lindex $gates end] getBBox]
$root setLocation [expr {[$gate_box xMax] + $site * 3}] $tap_y
$root setPlacementStatus PLACED
[$root findITerm A] connect $net
set ungated_net [odb::dbNet_create $block $ungated_net_name]
$ungated_net setSigType CLOCK
[$root findITerm X] connect $ungated_net
foreach iterm $sinks {
  $iterm disconnect
  if {[[$iterm getInst] getName] in $clock_gates} {
    $iterm connect $net
  } else {
    $iterm connect $ungated_net
  }
}
set root_cells [list $root]

puts [format "trunk: %d buffers, runs of %.1f um, %d ungated sinks" $count [ord::dbu_to_microns $step] [llength [$ungated_net getITerms]]]

# SPINE CHAINS
# Every region has sinks along the spine: the buffer write region has the macros' clk0
# and its valid maps in the east strip, the ungated branch has the servo registers there.
# A balanced tree over such a span is many stages deep, so each region gets a chain of
# clock buffers east along the spine with a branch buffer at every stage, and every sink
# goes to the nearest stage. The first stage stands at the tap point and the others a
# long step apart. The tree builder then builds local trees only.
set tree_nets {}
set smp_roots {}
set chain_step [ord::microns_to_dbu $spine_step]
set chain_row 2
foreach root_name $spine_roots {
  set root [$block findInst $root_name]
  set node [[$root findITerm [expr {[$root findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]] getNet]
  set base [$node getName]
  set root_x [expr {[[$root getBBox] xMax] + $site * 2}]
  set sinks {}
  set far_x $root_x
  foreach iterm [$node getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend sinks $iterm
    set far_x [expr {max($far_x, [lindex [[$iterm getInst] getLocation] 0])}]
  }
  set stages [expr {1 + max(0, int(ceil(double($far_x - $root_x - $chain_step / 2) / $chain_step)))}]
  set y [expr {$tap_y + $chain_row * $row}]
  incr chain_row -4

  # Chain stages
  set nodes [list $node]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set x [expr {$root_x + ($stage - 1) * $chain_step}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
    set buffer [odb::dbInst_create $block $trunk_master ${base}_chain_buffer_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $node
    set node [odb::dbNet_create $block ${base}_chain_$stage]
    $node setSigType CLOCK
    [$buffer findITerm X] connect $node
    lappend nodes $node
    lappend trunk_cells $buffer
  }

  # Each sink to the nearest stage. The last stage's sinks hang on the chain's last net
  # itself, which no other buffer shares.
  set groups [dict create]
  foreach iterm $sinks {
    set x [lindex [[$iterm getInst] getLocation] 0]
    dict lappend groups [expr {min($stages - 1, max(0, int(round(double($x - $root_x) / $chain_step))))}] $iterm
  }
  foreach stage [lsort -integer [dict keys $groups]] {
    set node [lindex $nodes $stage]
    if {$stage == $stages - 1} {
      set net $node
      lappend smp_roots [[[$net getFirstOutput] getInst] getName]
    } else {
      set x [expr {$root_x + $stage * $chain_step}]
      if {$spine_branch_at_sinks && $stage > 0} {
        set total 0
        foreach iterm [dict get $groups $stage] {
          incr total [lindex [[$iterm getInst] getLocation] 0]
        }
        set x [expr {$total / [llength [dict get $groups $stage]]}]
      }
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
      set branch [odb::dbInst_create $block [$db findMaster $branch_buffer] ${base}_branch_buffer_$stage]
      $branch setLocation $x [expr {$y + $row}]
      $branch setPlacementStatus PLACED
      [$branch findITerm A] connect $node
      set net [odb::dbNet_create $block ${base}_branch_$stage]
      $net setSigType CLOCK
      [$branch findITerm X] connect $net
      lappend smp_roots [$branch getName]
      lappend root_cells $branch
    }
    foreach iterm [dict get $groups $stage] {
      $iterm disconnect
      $iterm connect $net
    }
    lappend tree_nets [$net getName]
  }
  puts [format "spine chain %s: %d stages, %d sinks" $base $stages [llength $sinks]]
}
# CLK_SYS CHAIN
# The read side lies mostly in the east strip, but some of its registers sit along the
# spine and by the macros' outer edges, and the clk1 pins lie there too, up to 2 mm west
# of the pin. One tree over that span is seven stages deep. So a chain of clock buffers
# runs west along the spine from the pin, a long step apart, and every sink goes to the
# nearest stage and to its band: the spine, or the outer edge of a macro row. Each
# group gets a branch buffer: a strong one beside the stage for the outer groups, so
# the chain carries no long wire but its own, and in the spine one at the sink nearest
# the group's middle. Placement estimates price the long runs to the outer edges
# above extraction, so a buffer at their far end would only add to the error.
set sys_bterm [$block findBTerm $sys_clock]
set sys_net [$sys_bterm getNet]
set pin_box [[lindex [$sys_bterm getBPins] 0] getBBox]
set sys_y [expr {[$core yMin] + ((([$pin_box yMin] + [$pin_box yMax]) / 2 - [$core yMin]) / $row) * $row}]
set sys_x [expr {[$core xMax] - [ord::microns_to_dbu $trunk_pin_offset] - [$trunk_master getWidth]}]
set sys_x [expr {[$core xMin] + (($sys_x - [$core xMin]) / $site) * $site}]
set band_edge [ord::microns_to_dbu [expr {$spine_width / 2 + $macro_height / 2}]]

# READ-SIDE GATES
# Where the read side is gated, the registers behind the read gate join the groups as
# gated sinks, and each bank's clk1 gate joins them in its macro's place. A sink is
# grouped by the place of the pin that it stands for.
set read_gate [expr {[info exists sys_read_gate] ? [$block findInst $sys_read_gate] : "NULL"}]
set sink_kind [dict create]
set sink_place [dict create]
set sys_sinks {}
foreach iterm [$sys_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {$inst eq $read_gate} {
    foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$gated isInputSignal]} continue
      lappend sys_sinks $gated
      dict set sink_kind $gated gated
      dict set sink_place $gated $gated
    }
    continue
  }
  lappend sys_sinks $iterm
  set gclk [$inst findITerm GCLK]
  if {$gclk ne "NULL"} {
    foreach pin [[$gclk getNet] getITerms] {
      if {[$pin isInputSignal]} break
    }
    dict set sink_kind $iterm macros
    dict set sink_place $iterm $pin
  } else {
    dict set sink_kind $iterm [expr {[[$inst getMaster] isBlock] ? "macros" : "registers"}]
    dict set sink_place $iterm $iterm
  }
}
if {$read_gate ne "NULL"} {
  set read_enable [[$read_gate findITerm GATE] getNet]
  set read_test [[$read_gate findITerm SCE] getNet]
  set read_net [[$read_gate findITerm GCLK] getNet]
  [$read_gate findITerm CLK] disconnect
}
proc sink_xy {iterm} {
  global sink_place
  lrange [[dict get $sink_place $iterm] getAvgXY] 1 2
}
set far_x $sys_x
foreach iterm $sys_sinks {
  set far_x [expr {min($far_x, [lindex [sink_xy $iterm] 0])}]
}
set sys_step [ord::microns_to_dbu $sys_chain_step]
set stages [expr {1 + max(0, int(ceil(double($sys_x - $far_x - $sys_step / 2) / $sys_step)))}]

# Sinks by stage, band and kind
set groups [dict create]
foreach iterm $sys_sinks {
  lassign [sink_xy $iterm] x y
  set stage [expr {min($stages - 1, max(0, int(round(double($sys_x - $x) / $sys_step))))}]
  set band [expr {$y > $sys_y + $band_edge ? "north" : ($y < $sys_y - $band_edge ? "south" : "spine")}]
  set kind [dict get $sink_kind $iterm]
  dict lappend groups [list $stage $band $kind] $iterm
}

# Chain stages, the first at the pin
set nodes {}
set net $sys_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set x [expr {$sys_x - $stage * $sys_step}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
  set buffer [odb::dbInst_create $block $trunk_master ${sys_clock}_chain_buffer_$stage]
  $buffer setLocation $x [expr {$sys_y + $sys_chain_row * $row}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block ${sys_clock}_chain_$stage]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  lappend nodes $net
  lappend trunk_cells $buffer
}

# Branches. Registers alone on the last stage hang on the chain's last net itself.
set sys_roots {}
foreach key [lsort [dict keys $groups]] {
  lassign $key stage band kind
  set members [dict get $groups $key]
  set node [lindex $nodes $stage]
  if {$kind eq "gated" && $band ne "spine"} {
    error "[llength $members] gated sinks at the outer edge of stage $stage, where a gate would cost a stage"
  }
  if {$kind eq "registers" && $band eq "spine" && $stage == $stages - 1 && [llength [lsearch -all -index 0 [dict keys $groups] $stage]] == 1} {
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $node
    }
    lappend sys_roots [[[$node getFirstOutput] getInst] getName]
    lappend tree_nets [$node getName]
    puts [format "clk_sys chain stage %d %s: %d %s" $stage $band [llength $members] $kind]
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    lassign [sink_xy $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set mid_x [expr {$sum_x / [llength $members]}]
  set mid_y [expr {$sum_y / [llength $members]}]
  set best ""
  foreach iterm $members {
    lassign [sink_xy $iterm] x y
    set distance [expr {abs($x - $mid_x) + abs($y - $mid_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set near $iterm
    }
  }
  # Macro pins face the column channel on the west, so their buffer stands there and
  # gives them a sharp edge. An outer group of registers has its buffer beside its
  # stage, which drives the run to the edge. An outer group of macros has both: a
  # driver beside the stage for the run, and the buffer at the pins.
  if {$kind eq "macros" && $band ne "spine"} {
    set x [expr {$sys_x - $stage * $sys_step}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
    set y [expr {$sys_y + ($sys_chain_row + ($band eq "north" ? 1 : -1)) * $row}]
    set driver [odb::dbInst_create $block $trunk_master ${sys_clock}_${band}_macros_driver_$stage]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $node
    set node [odb::dbNet_create $block ${sys_clock}_${band}_macros_run_$stage]
    $node setSigType CLOCK
    [$driver findITerm X] connect $node
    lappend trunk_cells $driver
  }
  # A bank gate stands at its macro's pin in place of the buffer, each on the driver.
  if {$kind eq "macros" && [[$near getInst] findITerm GCLK] ne "NULL"} {
    foreach iterm $members {
      set gate [$iterm getInst]
      lassign [sink_xy $iterm] x y
      set x [expr {$x - [ord::microns_to_dbu $macro_halo] - [[$gate getMaster] getWidth]}]
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
      set y [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      $iterm disconnect
      $iterm connect $node
      lappend sys_roots [$gate getName]
      lappend trunk_cells $gate
    }
    puts [format "clk_sys chain stage %d %s: %d bank gates" $stage $band [llength $members]]
    continue
  }

  # A gated group gets a clone of the read gate where its branch buffer would stand.
  if {$kind eq "gated"} {
    lassign [[$near getInst] getLocation] x y
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
    if {[$read_gate findITerm CLK] ne "NULL" && [[$read_gate findITerm CLK] getNet] eq "NULL"} {
      set gate $read_gate
      set net $read_net
    } else {
      set gate [odb::dbInst_create $block [$read_gate getMaster] ${sys_clock}_read_gate_$stage]
      [$gate findITerm GATE] connect $read_enable
      [$gate findITerm SCE] connect $read_test
      set net [odb::dbNet_create $block ${sys_clock}_read_$stage]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] connect $node
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    lappend sys_roots [$gate getName]
    lappend root_cells $gate
    lappend tree_nets [$net getName]
    puts [format "clk_sys chain stage %d %s: %d gated registers on %s" $stage $band [llength $members] [$gate getName]]
    continue
  }

  if {$kind eq "macros"} {
    lassign [sink_xy $near] x y
    set x [expr {$x - [ord::microns_to_dbu $macro_halo] - [$trunk_master getWidth]}]
    set master $trunk_master
  } elseif {$band ne "spine"} {
    set x [expr {$sys_x - $stage * $sys_step}]
    set y [expr {$sys_y + ($sys_chain_row + ($band eq "north" ? 2 : -2)) * $row}]
    set master $trunk_master
  } else {
    lassign [[$near getInst] getLocation] x y
    set master [$db findMaster $branch_buffer]
  }
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
  set name ${sys_clock}_${band}_${kind}_buffer_$stage
  set branch [odb::dbInst_create $block $master $name]
  $branch setLocation $x $y
  $branch setPlacementStatus PLACED
  [$branch findITerm A] connect $node
  set net [odb::dbNet_create $block ${sys_clock}_${band}_${kind}_$stage]
  $net setSigType CLOCK
  [$branch findITerm X] connect $net
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  lappend sys_roots $name
  if {$kind eq "macros"} {
    lappend trunk_cells $branch
  } else {
    lappend root_cells $branch
    lappend tree_nets [$net getName]
  }
  puts [format "clk_sys chain stage %d %s: %d %s" $stage $band [llength $members] $kind]
}

lappend tree_nets $ring_clock
set balance_roots [list $trunk_clock $smp_roots $sys_clock $sys_roots]
