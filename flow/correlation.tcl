source flow/settings.tcl
set_thread_count $threads
read_db $build_dir/final.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc

# Timing of the final design with the SPEF files of another extraction, for comparison
# with the flow's own report.
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(CORRELATION_SPEF_DIR)/$corner.spef
}
set stage $::env(CORRELATION_NAME)
set parasitics_source [list from $::env(CORRELATION_SPEF_DIR)]
source flow/corner_report.tcl
