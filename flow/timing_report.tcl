# PLACED TIMING
# Slow corner, ideal clocks, placement parasitics, with the derates and uncertainty of the SDC.
set file [open $report_dir/place_timing.rpt w]
puts $file "Placed timing at ss_100C_1v60, ideal clocks, placement parasitics"
puts $file "(asynchronous: reset recovery; path delay: crossings and resets under set_max_delay)\n"
puts $file [format "%-12s %10s %12s %10s %10s" group "WNS (ns)" "TNS (ns)" failing "hold WNS"]
foreach group {clk_smp clk_sys clk_ring asynchronous {path delay}} {
  set late [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach end $late { set tns [expr {$tns + [$end slack]}] }
  set worst [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1]
  set early [find_timing_paths -path_delay min -path_group [list $group] -group_path_count 1]
  set wns [expr {[llength $worst] ? [format %.3f [expr {[[lindex $worst 0] slack] * 1e9}]] : "-"}]
  set hold [expr {[llength $early] ? [format %.3f [expr {[[lindex $early 0] slack] * 1e9}]] : "-"}]
  puts $file [format "%-12s %10s %12.3f %10d %10s" $group $wns [expr {$tns * 1e9}] [llength $late] $hold]
}
close $file

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $report_dir/place_timing.rpt
report_checks -path_delay min -group_path_count 3 -format end >> $report_dir/place_timing.rpt

# The enables of the regional gates, above all the strobe into the bit gate.
foreach gate $clock_gates {
  report_checks -path_delay max -to [get_pins $gate/GATE] -format end >> $report_dir/place_timing.rpt
}
check_setup -verbose > $report_dir/place_check_setup.rpt
report_design_area >> $report_dir/place_timing.rpt
