source flow/settings.tcl
set_thread_count $threads
read_db $build_dir/cts.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
source flow/padding.tcl

# GLOBAL ROUTE
# Overflow stops the flow here, ahead of detailed routing. Wires keep to the tracks: the
# router would otherwise meet a full gcell by closer tracks on upper layers, which left a
# third of the wire off the tracks.
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -keep_to_tracks -congestion_report_file $report_dir/route_congestion.rpt

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ANTENNAS
global_route -start_incremental
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
detailed_placement
global_route -end_incremental
check_antennas -report_file $report_dir/global_route_antennas.rpt
global_connect

write_db $build_dir/global_route.odb
estimate_parasitics -global_routing
set stage global_route
set parasitics_source {global route estimates}
source flow/corner_report.tcl

# Detailed routing starts only with setup close to met on the global routes.
foreach end [find_timing_paths -path_delay max -group_path_count 1] {
  if {[$end slack] < $route_setup_floor * 1e-9} {
    error [format "setup slack %.3f ns on global routes, under %.3f ns" [expr {[$end slack] * 1e9}] $route_setup_floor]
  }
}

# DETAILED ROUTE
file delete $report_dir/route_drc.rpt
detailed_route -output_drc $report_dir/route_drc.rpt -or_seed $seed -verbose 1
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set violations [regexp -all -line {^violation type} [read [open $report_dir/route_drc.rpt]]]
}
set antennas [check_antennas -report_file $report_dir/route_antennas.rpt]
puts "detailed route: $violations violations, $antennas antenna violations"

write_db $build_dir/route.odb
write_def $build_dir/route.def
if {$violations || $antennas} { error "detailed route left $violations violations and $antennas antenna violations" }
