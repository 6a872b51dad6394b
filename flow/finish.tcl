source flow/settings.tcl
set_thread_count $threads
read_db $build_dir/eco.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# Fill must leave the routing clean.
file delete $report_dir/final_drc.rpt
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
if {[file exists $report_dir/final_drc.rpt] && [regexp -line {^violation type} [read [open $report_dir/final_drc.rpt]]]} {
  error "routing violations after fill, see $report_dir/final_drc.rpt"
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
