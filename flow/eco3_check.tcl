source flow/settings.tcl
source flow/eco3_settings.tcl
set_thread_count $threads
read_db $::env(ECO_CHECK_DB)

# The clock part loads the typical corner alone, for the clock-pin slew limit; the timing
# part loads the slow and fast corners.
set part $::env(ECO_CHECK_PART)
if {$part eq "clock"} {
  set corners $typical_corner
  dict set rc_scales nom {1.0 1.0}
}
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set failed 0
set file [open $::env(ECO_CHECK_REPORT) w]
proc say {line} {
  global file
  puts $line
  puts $file $line
}
proc verdict {ok item detail} {
  global failed
  if {!$ok} { incr failed }
  say [format "%s %-40s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}
say "parasitics estimated from placement; release nets keep their routed shape only in the extraction that follows routing"

if {$part eq "clock"} {
if {[info exists ::env(ECO_CHECK_SLEW_AIM)]} { set eco_clock_pin_slew_ps $::env(ECO_CHECK_SLEW_AIM) }
set release_slew [expr {[info exists ::env(ECO_RELEASE_SLEW)] ? $::env(ECO_RELEASE_SLEW) : "not read"}]

# CLOCK-PIN SLEW AT tt
# Every register clock pin, and apart from those the new registers and the registers that
# left a gate, against the aim. Estimates read the release tree's long routed nets
# pessimistically, so all sinks are only noted, beside release 1.4 read the same way.
source $build_dir/cones.tcl
set eco_sinks [dict create]
foreach entry [concat $eco_new_registers $eco_clock_moves] {
  dict set eco_sinks [string map [list "\[" "\\\[" "\]" "\\\]"] [lindex $entry 0]] 1
}
set worst 0.0
set worst_pin ""
set worst_new 0.0
set worst_new_pin ""
set corner [sta::find_corner [lindex $typical_corner 0]]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || [$iterm getNet] eq "NULL"} continue
    if {[string match *clkbuf* [[$inst getMaster] getName]] || [string match *dlclkp* [[$inst getMaster] getName]]} continue
    set slew [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [$inst getName]
    }
    if {([string match eco3_* [[$iterm getNet] getName]] || [dict exists $eco_sinks [$inst getName]]) && $slew > $worst_new} {
      set worst_new $slew
      set worst_new_pin [$inst getName]
    }
  }
}
say [format "note clock-pin slew, all sinks, estimated %.1f ps at %s (release 1.4 in the same estimate: %s ps)" [expr {$worst * 1e3}] $worst_pin $release_slew]
verdict [expr {$worst_new * 1e3 <= $eco_clock_pin_slew_ps}] "clock-pin slew, new and moved sinks" [format "%.1f ps at %s" [expr {$worst_new * 1e3}] $worst_new_pin]
} else {

# SETUP AND HOLD
# Worst of every corner, and of paths that start or end on a new cell.
source flow/eco_state.tcl
lassign [eco_state] setup hold slews capacitances fanouts
verdict [expr {$setup >= 0}] "setup, worst of all corners" [format "%.3f ns" $setup]
verdict [expr {$hold >= 0}] "hold, worst of all corners" [format "%.3f ns" $hold]
# Limits are judged on the nets that the ECO made or changed; the release's routed nets
# read from placement estimates are only noted.
set changed [dict create]
set file_changed [open $build_dir/changed_nets.txt]
foreach name [split [read $file_changed] \n] { if {$name ne ""} { dict set changed $name 1 } }
close $file_changed
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set text [sta::redirect_string_end]
set release_cells [dict create]
set file_cells [open $build_dir/patch_release_cells.txt]
foreach name [split [read $file_cells] \n] { if {$name ne ""} { dict set release_cells $name 1 } }
close $file_cells
set on_changed {}
set on_loaded 0
set on_release 0
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)} $line -> pin]} continue
  set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
  set db_net [$block findNet $net]
  set driver [expr {$db_net eq "NULL" ? "NULL" : [$db_net getFirstOutput]}]
  set new_driver [expr {$driver ne "NULL" && ![dict exists $release_cells [[$driver getInst] getName]]}]
  if {$new_driver} {
    lappend on_changed $pin
  } elseif {[dict exists $changed $net] || [dict exists $changed [string map {\\ ""} $net]]} {
    incr on_loaded
  } else {
    incr on_release
  }
}
say "note slew, capacitance, fanout: $slews, $capacitances, $fanouts violations in all, $on_release pins on unchanged release nets, $on_loaded on release nets that take new loads (judged again with routed parasitics)"
verdict [expr {[llength $on_changed] == 0}] "limits on nets of new cells" "[llength $on_changed] pins[expr {[llength $on_changed] ? ", such as [lindex $on_changed 0]" : ""}]"

source $build_dir/cones.tcl
set new_endpoints {}
foreach entry [concat $eco_new_registers $eco_clock_moves] {
  set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] [lindex $entry 0]]]
  if {$inst eq "NULL"} { error "no register [lindex $entry 0]" }
  lappend new_endpoints [sta::find_pin "[$inst getName]/D"]
}
foreach inst [$block getInsts] {
  if {[string match *dlclkp* [[$inst getMaster] getName]]} { lappend new_endpoints [sta::find_pin "[$inst getName]/GATE"] }
}
set new_setup ""
set new_hold ""
foreach path [find_timing_paths -to $new_endpoints -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
  if {$new_setup eq "" || [$path slack] < $new_setup} { set new_setup [$path slack] }
}
foreach path [find_timing_paths -to $new_endpoints -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
  if {$new_hold eq "" || [$path slack] < $new_hold} { set new_hold [$path slack] }
}
verdict [expr {$new_setup ne "" && $new_setup >= 0}] "setup into new, moved and gate endpoints" [format "%.3f ns, %d endpoints" [expr {$new_setup * 1e9}] [llength $new_endpoints]]
verdict [expr {$new_hold ne "" && $new_hold >= 0}] "hold into new, moved and gate endpoints" [format "%.3f ns" [expr {$new_hold * 1e9}]]
}

say [expr {$failed ? "FAIL eco $part check: $failed failed" : "PASS eco $part check"}]
close $file
if {$failed} { exit 1 }
