# CLOCK TAP POINT
# The three regional gates and the strobe register stand together west of the macro
# stack on the spine's centre line, so every region starts from the same trunk delay and
# the strobe reaches the bit gate over a short wire.
set block [ord::get_db_block]

# The strobe register drives the bit gate's enable, perhaps through buffers.
set net [[[$block findInst $bit_gate] findITerm GATE] getNet]
set strobe_register NULL
for {set depth 0} {$depth < 10} {incr depth} {
  set driver [[$net getFirstOutput] getInst]
  if {[$driver findITerm SCD] ne "NULL"} {
    set strobe_register $driver
    break
  }
  set net [[$driver findITerm A] getNet]
}
if {$strobe_register eq "NULL"} { error "no register drives the bit gate's enable" }
puts "strobe register: [$strobe_register getName]"

set core [$block getCoreArea]
set stack_west [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set stack_west [expr {min($stack_west, [[$inst getBBox] xMin])}]
  }
}
set tap_x [expr {$stack_west - [ord::microns_to_dbu $tap_point_offset]}]
set tap_y [expr {([$core yMin] + [$core yMax]) / 2}]
set row [ord::microns_to_dbu $row_height]
set tap_y [expr {[$core yMin] + (($tap_y - [$core yMin]) / $row) * $row}]

# Gates in one row, the strobe register in the row below, beside the bit gate.
set x $tap_x
foreach name $clock_gates {
  set gate [$block findInst $name]
  $gate setLocation $x $tap_y
  set x [expr {$x + [[$gate getMaster] getWidth] + [ord::microns_to_dbu 1.38]}]
}
set location [[$block findInst $bit_gate] getLocation]
$strobe_register setLocation [lindex $location 0] [expr {$tap_y - $row}]
