source flow/settings.tcl
source flow/libraries.tcl
read_verilog $build_dir/synth.v
link_design $design

# CELLS BY UNIT
# The netlist is flat and only registers keep their unit in their names. Each gate is
# counted with the first register whose input cone it lies in, walking back from the
# registers of every unit in turn.
set block [ord::get_db_block]
set unit_of [dict create]
set registers {}
foreach inst [$block getInsts] {
  set unit "(top)"
  regexp {^([^.]+)\.} [$inst getName] -> unit
  regsub -all {\\} $unit {} unit
  regsub {^g_bank\[[0-9]+\]$} $unit {g_bank[*]} unit
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || $unit ne "(top)"} {
    dict set unit_of [$inst getName] $unit
    lappend registers $inst
  }
}
foreach register $registers {
  set unit [dict get $unit_of [$register getName]]
  set queue [list $register]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[dict exists $unit_of [$source getName]]} continue
      dict set unit_of [$source getName] $unit
      lappend queue $source
    }
  }
}

set cells [dict create]
set flops [dict create]
set area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set unit [expr {[dict exists $unit_of [$inst getName]] ? [dict get $unit_of [$inst getName]] : "(top)"}]
  dict incr cells $unit
  dict incr flops $unit [expr {[$master isSequential] && ![$master isBlock] ? 1 : 0}]
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict set area $unit [expr {([dict exists $area $unit] ? [dict get $area $unit] : 0.0) + $size}]
}

set file [open $report_dir/synth_units.rpt w]
puts $file "Synthesized cells by unit; a gate counts with the first register it feeds.\n"
puts $file [format "%-20s %8s %8s %12s" unit cells flops "area (um2)"]
set totals {0 0 0.0}
foreach unit [lsort [dict keys $cells]] {
  set row [list [dict get $cells $unit] [dict get $flops $unit] [dict get $area $unit]]
  puts $file [format "%-20s %8d %8d %12.1f" $unit {*}$row]
  set totals [lmap total $totals value $row { expr {$total + $value} }]
}
puts $file [format "%-20s %8d %8d %12.1f" total {*}$totals]
close $file
