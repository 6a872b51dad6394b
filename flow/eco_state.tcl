# ECO STATE
# Worst setup and hold slack over all path groups and corners, and the counts of slew,
# capacitance and fanout violations.
proc worst {delay} {
  set slack ""
  foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] {
    if {$slack eq "" || [$path slack] < $slack} { set slack [$path slack] }
  }
  expr {$slack eq "" ? 0.0 : $slack * 1e9}
}

proc eco_state {} {
  list [worst max] [worst min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

# The timer leaves nets under case analysis out of its slew count, while sign-off checks
# the nets of scan_en and test_mode in every mode. They are counted with the mode ports
# free, and the constraints are read again after.
proc case_net_slews {} {
  unset_case_analysis [get_ports $::mode_ports]
  set count [sta::max_slew_violation_count]
  read_sdc $::func_sdc
  return $count
}
