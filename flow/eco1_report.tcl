source flow/settings.tcl
source flow/eco1_settings.tcl
set_thread_count $threads
read_db $build_dir/final.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc

# TIMING WITH THE FINAL EXTRACTION
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build_dir/spef/$corner.spef
}
set stage eco1_final
set parasitics_source {extracted from the ECO's final DEF as sign-off extracts}
source flow/corner_report.tcl
