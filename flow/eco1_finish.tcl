source flow/settings.tcl
source flow/eco1_settings.tcl
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $build_dir/repair_route.def
source flow/eco1_connect.tcl
check_placement -verbose

# The spliced wiring must be clean.
file delete $report_dir/eco1_final_drc.rpt
detailed_route -check_only -output_drc $report_dir/eco1_final_drc.rpt
if {[file exists $report_dir/eco1_final_drc.rpt] && [regexp -line {^violation type} [read [open $report_dir/eco1_final_drc.rpt]]]} {
  error "routing violations in the spliced layout, see $report_dir/eco1_final_drc.rpt"
}

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
