source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads
read_db $build_dir/global_place.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
source flow/padding.tcl

source flow/scan_stitch.tcl
source flow/clock_tap.tcl
global_connect

# REPAIR
# scan_en and test_mode are constant under the functional constraints, so their trees are
# asked for by name.
estimate_parasitics -placement
buffer_ports
repair_design -case_ports
detailed_placement
foreach name [concat $clock_gates [list [$strobe_register getName]]] {
  [$block findInst $name] setPlacementStatus FIRM
}
check_placement -verbose

# SUPPLIES
# Buffers from the repair need their supply pins joined too.
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
  }
}
if {$open_supplies} { error "$open_supplies supply pins are not connected" }
check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v

# TIMING
estimate_parasitics -placement
source flow/timing_report.tcl

# An unconstrained endpoint or a missing port delay stops the flow. Spare flops have their
# clock tied low, so their clock pins, and only those, may be listed as unclocked.
set file [open $report_dir/place_check_setup.rpt]
set lines [split [string trim [read $file]] \n]
close $file
set spare_clocks [lsearch -all -regexp $lines {^\s+spare_[^/ ]+/CLK$}]
set unclocked [lsearch -all -inline -regexp $lines {^Warning: There are [0-9]+ unclocked register/latch pins\.$}]
set others [lsearch -all -inline -not -regexp $lines {^\s+spare_[^/ ]+/CLK$|^Warning: There are [0-9]+ unclocked register/latch pins\.$|^$}]
if {[llength $others] || ([llength $unclocked] && [lindex $unclocked 0] ne "Warning: There are [llength $spare_clocks] unclocked register/latch pins.")} {
  error "check_setup: [join $lines \n]"
}
if {[llength $spare_clocks]} { puts "check_setup: [llength $spare_clocks] spare flop clock pins tied low, nothing else" }
