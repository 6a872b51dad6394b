source flow/settings.tcl
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $build_dir/final.def
source flow/eco1_connect.tcl
check_placement -verbose

# The spliced wiring must be clean, and the new wires must pass the antenna rules,
# since a diode would be a new cell.
set drc $report_dir/eco2_final_drc.rpt
file delete $drc
detailed_route -check_only -output_drc $drc
if {[file exists $drc] && [regexp -line {^violation type} [read [open $drc]]]} {
  error "routing violations in the spliced layout, see $drc"
}
set antennas [check_antennas -report_file $report_dir/eco2_final_antennas.rpt]
if {$antennas} { error "$antennas antenna violations in the spliced layout" }

write_db $build_dir/final.odb
write_verilog $build_dir/final.v
