source flow/settings.tcl
source flow/lp_settings.tcl

set failed 0
proc verdict {ok item detail} {
  global failed
  if {!$ok} { incr failed }
  puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}
proc finish {} {
  global failed name
  puts [expr {$failed ? "FAIL power span $name: $failed failed, no figures written" : "PASS power span $name"}]
  exit [expr {$failed ? 1 : 0}]
}

# INPUTS
foreach variable {POWER_SPAN_NAME POWER_SPAN_LAYOUT POWER_SPAN_ACTIVITY POWER_SPAN_SCOPE POWER_SPAN_FIGURES} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL power span: $variable is not set"
    exit 1
  }
}
set name $::env(POWER_SPAN_NAME)
set layout_dir $::env(POWER_SPAN_LAYOUT)
set activity_file $::env(POWER_SPAN_ACTIVITY)
set scope $::env(POWER_SPAN_SCOPE)
set figures_file $::env(POWER_SPAN_FIGURES)
set minimum_annotation 95.0      ;# percent of pins

set def_file $layout_dir/final.def
set spef_file $layout_dir/spef/tt_025C_1v80.spef
set macro_lef $layout_dir/kit/$macro_master.lef
set macro_lib $layout_dir/kit/${macro_master}_TT_1p8V_25C.lib
set typical_lib $cell_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set inputs [list $tech_lef $cell_lef $macro_lef $typical_lib $macro_lib $def_file $func_sdc $spef_file $activity_file]
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    verdict 0 input "missing, empty or unreadable $file"
  }
}
if {$failed} finish

# A read that raises an error stops the script.
proc read_step {label args} {
  if {[catch {uplevel 1 $args} message]} {
    verdict 0 $label $message
    finish
  }
}

# LAYOUT
read_step "tech LEF" read_lef $tech_lef
read_step "cell LEF" read_lef $cell_lef
read_step "macro LEF" read_lef $macro_lef
read_step "cell Liberty" read_liberty $typical_lib
read_step "macro Liberty" read_liberty $macro_lib
read_step DEF read_def $def_file
set block [ord::get_db_block]
set instance_count [llength [$block getInsts]]
verdict [expr {$instance_count > 0}] DEF "$instance_count instances in $def_file"

set ::clock_tree_built 1
read_step SDC read_sdc $func_sdc
verdict [expr {[llength [all_clocks]] == 3}] SDC "clocks [lmap clock [all_clocks] { get_name $clock }]"

# PARASITICS
# Drivers whose outputs go nowhere, such as tie cells and antenna loads, have no wire to
# annotate.
read_step SPEF read_spef $spef_file
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {[regexp {Found (\d+) unannotated drivers\.(.*?)Found (\d+) partially} $text -> count listed partial]} {
  set loaded {}
  foreach pin [string trim $listed] {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net in {"" NULL}} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend loaded $pin }
  }
  verdict [expr {![llength $loaded] && $partial == 0}] SPEF \
    "$spef_file: [expr {$count - [llength $loaded]}] unannotated drivers without loads, [llength $loaded] with loads[expr {[llength $loaded] ? " ([lrange $loaded 0 4])" : ""}], $partial partly annotated"
} else {
  verdict 0 SPEF "no parasitic annotation report"
}
if {$failed} finish

# ACTIVITY
# Every pin of the annotation report counts, whatever its origin.
read_step activity read_vcd -scope $scope $activity_file
with_output_to_variable text { report_activity_annotation }
puts [string trim $text]
set annotated 0
set pins 0
foreach {- origin count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $text] {
  incr pins $count
  if {$origin eq "vcd"} { set annotated $count }
}
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
verdict [expr {$pins > 0 && $share >= $minimum_annotation}] activity \
  [format "%d of %d pins annotated from %s, %.2f%% (at least %.0f%%)" $annotated $pins $activity_file $share $minimum_annotation]
if {$failed} finish

# POWER
set scene [sta::cmd_scene]
report_power
set groups {total sequential combinational clock macro pad}
set design_power [sta::design_power $scene]
foreach group $groups values [lmap index {0 4 8 12 16 20} { lrange $design_power $index [expr {$index + 3}] }] {
  set power($group) $values
}

# READ-SIDE CLOCK TREE
# The read gates, the buffers below them and the registers that they clock.
set buffer_pattern {__(clk)?(buf|bufbuf|inv|clkinv|invlp|dlybuf\w*|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$}
set register_pattern {__\w*df\w*_\d+$}
set gates [get_cells -quiet [list $sys_read_gate clk_sys_read_gate_*]]
set tree {}
set registers {}
set others {}
set queue [get_pins -quiet -of_objects $gates -filter "lib_pin_name == GCLK"]
foreach gate $gates { lappend tree $gate }
while {[llength $queue]} {
  set queue [lassign $queue driver]
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    if {[regexp $buffer_pattern $master]} {
      lappend tree $cell
      lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
    } elseif {[get_property $load lib_pin_name] eq "CLK" && [regexp $register_pattern $master]} {
      lappend registers $cell
    } else {
      lappend others "[get_full_name $cell]/[get_property $load lib_pin_name] ($master)"
    }
  }
}
verdict [expr {[llength $gates] >= 2 && [llength $registers] > 0 && ![llength $others]}] "read-side tree" \
  "[llength $gates] read gates ([lmap gate $gates { get_full_name $gate }]), [expr {[llength $tree] - [llength $gates]}] buffers, [llength $registers] registers[expr {[llength $others] ? ", other loads [lrange $others 0 4]" : ""}]"
if {$failed} finish

proc sum_power {cells} {
  set sum {0.0 0.0 0.0 0.0}
  foreach cell $cells {
    set sum [lmap total $sum value [sta::instance_power $cell $::scene] { expr {$total + $value} }]
  }
  return $sum
}
set power(read_tree) [sum_power $tree]
set power(read_registers) [sum_power $registers]
lappend groups read_tree read_registers
set cells(read_tree) [llength $tree]
set cells(read_registers) [llength $registers]
puts [format "read side: gates and buffers %.4f mW, registers %.4f mW" \
  [expr {1000 * [lindex $power(read_tree) 3]}] [expr {1000 * [lindex $power(read_registers) 3]}]]

# FIGURES
set group_sum [lmap index {0 1 2 3} { expr [join [lmap group {sequential combinational clock macro pad} { lindex $power($group) $index }] +] }]
set error [expr {abs([lindex $group_sum 3] - [lindex $power(total) 3])}]
verdict [expr {$error <= 1e-4 * [lindex $power(total) 3]}] "group sum" \
  [format "%.4f mW over the groups, total %.4f mW" [expr {1000 * [lindex $group_sum 3]}] [expr {1000 * [lindex $power(total) 3]}]]
foreach group $groups {
  if {[llength $power($group)] != 4} { verdict 0 "power $group" "[llength $power($group)] values, not 4" }
  foreach value $power($group) {
    if {![string is double -strict $value] || $value != $value} { verdict 0 "power $group" "value '$value' is not a number" }
  }
}
if {$failed} finish

file mkdir [file dirname $figures_file]
set file [open $figures_file w]
puts $file "figure\tvalue"
puts $file "annotated_pins\t$annotated"
puts $file "pins\t$pins"
foreach group {read_tree read_registers} { puts $file "${group}_cells\t$cells($group)" }
foreach group $groups {
  foreach component {internal switching leakage total} value $power($group) {
    puts $file "${group}_${component}_w\t$value"
  }
}
close $file
puts "wrote $figures_file"
finish
