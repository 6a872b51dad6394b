source flow/settings.tcl
set_thread_count $threads
read_db $build_dir/place.odb
source flow/corners.tcl
read_sdc $func_sdc
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
source flow/padding.tcl

# TRUNK
source flow/clock_trunk.tcl
global_connect
detailed_placement
foreach cell [concat $trunk_cells $root_cells] {
  $cell setPlacementStatus FIRM
}
set_dont_touch [lmap cell [concat $trunk_cells $root_cells] { $cell getName }]
set held_nets [list [$port_net getName] [$sys_net getName]]
foreach cell $trunk_cells {
  set output [$cell findITerm X]
  if {$output eq "NULL"} { set output [$cell findITerm GCLK] }
  set net [[$output getNet] getName]
  if {$net ni $tree_nets} { lappend held_nets $net }
}
set_dont_touch $held_nets

# TREES
# Trees are built below the tap point only, on the branches of the spine chains, below
# the two clk_sys roots and on the clk_ring port.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets \
  -buf_list $tree_buffers -root_buf [lindex $tree_buffers end] -max_skew $tree_max_skew \
  -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_span

# BALANCE
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
source flow/clock_balance.tcl
detailed_placement

# TIMING BEHIND THE TREE
# Port budgets count from the mean clock arrival, so the constraints are read again.
read_sdc $func_sdc
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/cts.odb
write_def $build_dir/cts.def

estimate_parasitics -placement
set stage cts
set parasitics_source {placement estimates}
source flow/corner_report.tcl
