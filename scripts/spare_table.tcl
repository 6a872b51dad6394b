source flow/settings.tcl

# INPUTS
set layout_def [expr {[info exists ::env(SPARE_TABLE_DEF)] ? $::env(SPARE_TABLE_DEF) : "$build_dir/final.def"}]
set output [expr {[info exists ::env(SPARE_TABLE)] ? $::env(SPARE_TABLE) : "doc/spare_cells.rst"}]
foreach file [list $tech_lef $cell_lef $macro_lef $layout_def] {
  if {![file readable $file]} {
    puts "spare table: cannot read $file"
    exit 1
  }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $layout_def
set block [ord::get_db_block]
proc um {value} { format %.2f [ord::dbu_to_microns $value] }
proc short {master} { regsub {^.*__} [$master getName] {} }

# GROUPS
# Spare cells are named spare_AREA_NN_CELL, and each group has one tie cell.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_([a-z]+)_([0-9]+))_} [$inst getName] -> prefix]} { dict lappend groups $prefix $inst }
}
if {[dict size $groups] == 0} {
  puts "spare table: no spare cells in $layout_def"
  exit 1
}
set area_order {west spine east}

# PLACED LOGIC AROUND EACH GROUP
# The groups were spread by area, not by where the logic stands. The share of a window of
# 200 um on a side, centred on the group, that the design's cells cover (fill, decap, taps
# and spares left out) tells whether a group stands inside the placed logic or in empty
# core. Macros and their halos are taken out of the window first.
set window [ord::microns_to_dbu 200.0]
set logic_threshold 10.0         ;# % covered, below which a group stands in empty core
set logic_boxes {}
set macro_boxes {}
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    continue
  }
  if {[string match spare_* [$inst getName]] || [regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} continue
  lappend logic_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {max(0, min($ax2, $bx2) - max($ax1, $bx1)) * max(0, min($ay2, $by2) - max($ay1, $by1))}
}
proc logic_share {x y} {
  global window logic_boxes macro_boxes block
  set core [$block getCoreArea]
  set frame [list [expr {max([$core xMin], $x - $window / 2)}] [expr {max([$core yMin], $y - $window / 2)}] \
    [expr {min([$core xMax], $x + $window / 2)}] [expr {min([$core yMax], $y + $window / 2)}]]
  set free [overlap $frame $frame]
  foreach box $macro_boxes { set free [expr {$free - [overlap $frame $box]}] }
  set covered 0
  foreach box $logic_boxes { incr covered [overlap $frame $box] }
  expr {$free > 0 ? 100.0 * $covered / $free : 0.0}
}

set rows {}
set flops {}
set contents ""
set tie ""
set by_area [dict create]
set by_setting [dict create logic 0 "empty core" 0]
foreach prefix [lsort -dictionary [dict keys $groups]] {
  regexp {^spare_([a-z]+)_} $prefix -> area
  set members [dict get $groups $prefix]
  set low NULL
  foreach inst $members {
    if {[[$inst getMaster] findMTerm LO] ne "NULL" && [[$inst getMaster] findMTerm HI] ne "NULL"} {
      set low [[$inst findITerm LO] getNet]
      set tie [short [$inst getMaster]]
    }
  }
  if {$low eq "NULL"} {
    puts "spare table: $prefix has no tie cell"
    exit 1
  }

  # A spare is in use once an output is connected or an input leaves the tie net.
  set masters [dict create]
  set used {}
  set x1 {}
  foreach inst $members {
    set box [$inst getBBox]
    if {$x1 eq ""} { lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2 }
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
    if {[short [$inst getMaster]] eq $tie} continue
    dict incr masters [short [$inst getMaster]]
    if {[[$inst getMaster] isSequential] && [short [$inst getMaster]] ni $flops} { lappend flops [short [$inst getMaster]] }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {([$iterm isOutputSignal] && $net ne "NULL") || ([$iterm isInputSignal] && $net ne $low)} {
        lappend used [string range [$inst getName] [string length ${prefix}_] end]
        break
      }
    }
  }
  set masters [lsort -stride 2 [dict get $masters]]
  if {$contents eq ""} { set contents $masters }
  if {$masters ne $contents} {
    puts "spare table: $prefix holds $masters, other groups $contents"
    exit 1
  }
  dict incr by_area $area
  set share [logic_share [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  set setting [expr {$share >= $logic_threshold ? "logic" : "empty core"}]
  dict incr by_setting $setting
  lappend rows [list [lsearch -exact $area_order $area] "``$prefix``" $area [um $x1] [um $y1] \
    "[um [expr {$x2 - $x1}]] x [um [expr {$y2 - $y1}]]" [format %.0f $share] $setting \
    [expr {[llength $used] ? [join $used ", "] : "--"}]]
}
set rows [lsort -integer -index 0 $rows]
set rows [lmap row $rows { lrange $row 1 end }]

# TABLE
proc paragraph {text} {
  set lines {}
  set line ""
  foreach word [split $text] {
    if {$word eq ""} continue
    if {$line ne "" && [string length "$line $word"] > 88} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line
  return "[join $lines \n]\n"
}

proc rst_table {header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule [string trimright [join [lmap width $widths cell $header { format %-*s $width $cell }] "  "]] $rule]
  foreach row $rows {
    lappend lines [string trimright [join [lmap width $widths cell $row { format %-*s $width $cell }] "  "]]
  }
  lappend lines $rule
  join $lines \n
}

set group_cells [tcl::mathop::+ {*}[lmap {name count} $contents { set count }]]
set digest [string range [lindex [exec sha256sum $layout_def] 0] 0 15]
set areas_text [join [lmap area $area_order {
  if {![dict exists $by_area $area]} continue
  format "%d %s" [dict get $by_area $area] $area
}] ", "]

set file [open $output w]
puts $file ".. Generated by scripts/spare_table.tcl (make spare-table) from $layout_def.\n   Edit the script, not this file.\n"
puts $file [paragraph "Spare cell groups of the layout (``[file tail $layout_def]``, sha256 ``$digest``): [dict size $groups]\
groups of $group_cells cells ($areas_text). The west groups stand in the logic west of the\
macro stack, the spine groups between the two macro rows and the east groups in the east\
strip. Every group holds the cells below and one tie cell (``$tie``), whose LO output\
holds every spare input low. Its HI output is free."]
puts $file [rst_table {Cell "In each group"} [lmap {name count} $contents { list "``$name``" $count }]]
puts $file ""
if {[llength $flops]} {
  puts $file [paragraph "The spare flops ([join [lmap name $flops { format "``%s``" $name }] ", "]) have CLK, D, SCD and SCE tied\
low and are on no scan chain. Every spare output is open unless the spare is listed as in use."]
}
puts $file [paragraph "Each group is given by the south-west corner of its cells and their extent, in um\
from the die's south-west corner. A spare that drives a net or whose inputs have left\
the tie net is listed as in use. Logic is the share of a window of 200 um on a side,\
centred on the group and clear of the macros and their halos, that the design's cells\
cover (fill, decap, taps and spares left out). A group under [format %.0f $logic_threshold]% stands in empty core,\
where a change would need long wires: [dict get $by_setting logic] groups stand in the placed logic\
and [dict get $by_setting "empty core"] in empty core."]
puts $file [rst_table {Group Area "x (um)" "y (um)" "Size (um)" "Logic (%)" "Setting" "In use"} $rows]
close $file
puts "spare table: [dict size $groups] groups ($areas_text) written to $output"
