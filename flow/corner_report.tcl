# TIMING BY CORNER
# Setup and hold of each path group at both corners, with propagated clocks.
proc slack_summary {group corner delay} {
  set failing [find_timing_paths -path_delay $delay -path_group [list $group] -scenes $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach end $failing { set tns [expr {$tns + [$end slack]}] }
  set worst [find_timing_paths -path_delay $delay -path_group [list $group] -scenes $corner -group_path_count 1]
  if {![llength $worst]} { return [list - - -] }
  list [format %.3f [expr {[[lindex $worst 0] slack] * 1e9}]] [format %.3f [expr {$tns * 1e9}]] [llength $failing]
}

set file [open $report_dir/${stage}_timing.rpt w]
puts $file "Timing after $stage, propagated clocks, [join $parasitics_source]"
puts $file "(asynchronous: reset recovery and removal; path delay: crossings and resets under set_max_delay)\n"
puts $file [format "%-14s %-12s %9s %10s %6s   %9s %10s %6s" corner group "setup WNS" "setup TNS" ends "hold WNS" "hold TNS" ends]
foreach corner [dict keys $corners] {
  foreach group {clk_smp clk_sys clk_ring asynchronous {path delay}} {
    set setup [slack_summary $group $corner max]
    set hold [slack_summary $group $corner min]
    puts $file [format "%-14s %-12s %9s %10s %6s   %9s %10s %6s" $corner $group {*}$setup {*}$hold]
  }
}
close $file

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/${stage}_timing.rpt
foreach corner [dict keys $corners] {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -endpoint_path_count 1 -format end >> $report_dir/${stage}_timing.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 3 -endpoint_path_count 1 -format end >> $report_dir/${stage}_timing.rpt
}
report_checks -path_delay max -scenes $slow_corner -group_path_count 1 -fields {fanout cap slew} -digits 3 >> $report_dir/${stage}_timing.rpt
foreach gate $clock_gates {
  report_checks -path_delay max -scenes $slow_corner -to [get_pins $gate/GATE] -format end >> $report_dir/${stage}_timing.rpt
}
report_design_area >> $report_dir/${stage}_timing.rpt
