source flow/settings.tcl
set_thread_count $threads
read_db $build_dir/route.odb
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

# PARASITICS
# One extraction a corner with the kit's rules, typical too for the clock report.
file mkdir $build_dir/spef
foreach {corner rc} [concat $corners $typical_corner] {
  extract_parasitics -ext_model_file $extraction_rules.$rc.calibre
  write_spef $build_dir/spef/$corner.spef
}
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build_dir/spef/$corner.spef
}
set stage final
set parasitics_source {extracted with the kit's rules}
source flow/corner_report.tcl
