source flow/settings.tcl
source flow/eco3_settings.tcl
set_thread_count $threads
set name $::env(ECO_FINISH_NAME)
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $build_dir/$::env(ECO_FINISH_IN)
source flow/eco1_connect.tcl
check_placement -verbose

# The spliced wiring must be clean, with every wire as it is in the DEF, and must pass the
# antenna rules.
set drc $report_dir/eco3_${name}_drc.rpt
file delete $drc
detailed_route -check_only -output_drc $drc
if {[file exists $drc] && [regexp -line {^violation type} [read [open $drc]]]} {
  error "routing violations in the spliced layout, see $drc"
}
set antennas [check_antennas -report_file $report_dir/eco3_${name}_antennas.rpt]
if {$antennas} { error "$antennas antenna violations in the spliced layout" }
puts "eco3 $name: no routing violation, no antenna violation"

if {[info exists ::env(ECO_FINISH_OUT)]} {
  write_db $build_dir/$::env(ECO_FINISH_OUT).odb
  write_verilog $build_dir/$::env(ECO_FINISH_OUT).v
}
