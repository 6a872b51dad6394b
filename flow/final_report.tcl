source flow/settings.tcl
set_thread_count $threads
read_db $build_dir/final.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc

# TIMING WITH THE FINAL EXTRACTION
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build_dir/spef/$corner.spef
}
set stage final
set parasitics_source {extracted from the final DEF as sign-off extracts}
source flow/corner_report.tcl

# ECO BEFORE AND AFTER
source flow/eco_state.tcl
set after [eco_state]
lset after 2 [expr {[lindex $after 2] + [case_net_slews]}]
set before [read [open $report_dir/eco_before.txt]]
set file [open $report_dir/eco.rpt w]
puts $file "ECO on the routed design, with the sign-off extraction before and after"
puts $file [format "%-24s %10s %10s" "" before after]
foreach label {"setup WNS (ns)" "hold WNS (ns)" "slew violations" "capacitance violations" "fanout violations"} old [lrange $before 0 4] new $after {
  puts $file [format "%-24s %10s %10s" $label [expr {[string is integer $old] ? $old : [format %.3f $old]}] [expr {[string is integer $new] ? $new : [format %.3f $new]}]]
}
puts $file [format "%-24s %10d" "cells changed" [lindex $before 5]]
puts $file [format "%-24s %10d" "cells removed" [lindex $before 6]]
close $file
