# OUTPUT
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set lines {}
proc say {line} {
  global lines
  puts $line
  lappend lines $line
}

set failed 0
proc verdict {ok item detail} {
  global failed
  if {!$ok} { incr failed }
  say [format "%s %-44s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc finish {} {
  global failed lines
  say [expr {$failed ? "FAIL clock report: $failed failed" : "PASS clock report"}]
  set file [setting CLOCK_REPORT]
  if {$file ne ""} {
    file mkdir [file dirname $file]
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
  }
  exit [expr {$failed ? 1 : 0}]
}

# LIMITS
# CLOCK_LIMITS can tighten a limit by name, for example "smp_skew=0.4", never loosen
# one. The last two are floors, the others ceilings.
set limits [dict create \
  smp_insertion 3.5 \
  smp_skew 0.6 \
  sys_insertion 3.0 \
  sys_skew 0.5 \
  region_mean_spread 0.3 \
  gated_share 0.75 \
  enable_slack 0.0]
set floors {gated_share enable_slack}
foreach item [setting CLOCK_LIMITS] {
  lassign [split $item =] key value
  if {![dict exists $limits $key] || ![string is double -strict $value]} {
    error "CLOCK_LIMITS: unknown limit or value '$item'"
  }
  set old [dict get $limits $key]
  if {$key in $floors ? $value < $old : $value > $old} {
    error "CLOCK_LIMITS: $key=$value would loosen the limit of $old"
  }
  dict set limits $key $value
  say "note: limit $key tightened to $value"
}

# INPUTS
# OpenROAD takes a database, a DEF or a netlist, in that order. OpenSTA takes a netlist.
set in_openroad [expr {[info commands read_def] ne ""}]
set odb_file [expr {$in_openroad ? [setting CLOCK_ODB] : ""}]
set def_file [expr {$in_openroad && $odb_file eq "" ? [setting CLOCK_DEF] : ""}]
set netlist_file [setting CLOCK_NETLIST]
set sdc_file [setting CLOCK_SDC constraints/gansu_rdc_func.sdc]
set spef_dir [setting CLOCK_SPEF_DIR]
set document_file [setting CLOCK_RST]
set top gansu_rdc

set design_file [lindex [concat $odb_file $def_file $netlist_file] 0]
if {$design_file eq ""} {
  verdict 0 "design" [expr {$in_openroad ? "no input: set CLOCK_ODB, CLOCK_DEF or CLOCK_NETLIST" : "no input: set CLOCK_NETLIST"}]
  finish
}
foreach file [list $design_file $sdc_file] {
  if {![file readable $file]} {
    verdict 0 "input" "missing $file"
    finish
  }
}

# CORNERS
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set macro_lib $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set corners {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
define_corners {*}[dict keys $corners]
foreach corner [dict keys $corners] {
  read_liberty -corner $corner $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  # The macro has a typical view only, so every corner reads that one.
  read_liberty -corner $corner $macro_lib
}

# PARASITIC FILES
set spef_files {}
set spef_missing {}
foreach corner [dict keys $corners] {
  set file [file join $spef_dir $corner.spef]
  if {$spef_dir eq "" || ![file readable $file]} {
    lappend spef_missing $corner
  } elseif {[file mtime $file] < [file mtime $design_file]} {
    # A SPEF older than the layout belongs to an earlier run.
    say "note: $file is older than $design_file and is not read"
    lappend spef_missing $corner
  } else {
    dict set spef_files $corner $file
  }
}

# The document states extracted figures, so it is never written from estimates.
if {$document_file ne "" && [llength $spef_missing]} {
  set folder [expr {$spef_dir eq "" ? "no CLOCK_SPEF_DIR" : $spef_dir}]
  verdict 0 "parasitics" "no usable SPEF for [join $spef_missing {, }] in $folder, which the document needs"
  finish
}
if {$document_file ne "" && [setting CLOCK_COMMIT] eq ""} {
  verdict 0 "document" "CLOCK_COMMIT is not set, so the document cannot name its commit"
  finish
}

# DESIGN
if {$def_file ne "" || $odb_file ne ""} {
  if {$odb_file eq ""} {
    set platform $::env(FLOW_HOME)/platforms/sky130hd
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
    read_def $def_file
  } else {
    read_db $odb_file
  }
  set placed 1
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} { set placed 0; break }
  }
} else {
  read_verilog $netlist_file
  link_design $top
  set placed 0
}
say "design: $design_file"

# PARASITICS
# A SPEF for every corner is read if the folder holds them all, else parasitics
# are estimated from placement. The estimate scales the platform's layer RC by the
# spread of the kit's max and min extraction rules against nominal, as read off
# their met1 and met3 tables (resistance +33% and -25%, capacitance about 10%).
if {![llength $spef_missing]} {
  dict for {corner file} $spef_files {
    read_spef -corner $corner $file
    say "parasitics $corner: $file"
  }
} elseif {$placed && $in_openroad} {
  if {$spef_dir ne ""} { say "note: no SPEF in $spef_dir for [join $spef_missing {, }]" }
  set scales {max {1.33 1.10} nom {1.0 1.0} min {0.75 0.90}}
  set rc_file [open $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl]
  set rc_lines [split [read $rc_file] \n]
  close $rc_file
  dict for {corner rc} $corners {
    lassign [dict get $scales $rc] resistance_scale capacitance_scale
    foreach line $rc_lines {
      if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command words]} {
        set scaled {}
        set option ""
        foreach word $words {
          if {$option eq "-resistance"} { set word [expr {$word * $resistance_scale}] }
          if {$option eq "-capacitance"} { set word [expr {$word * $capacitance_scale}] }
          lappend scaled $word
          set option $word
        }
        $command -corner $corner {*}$scaled
      }
    }
  }
  estimate_parasitics -placement
  say "note: parasitics estimated from placement with layer RC scaled to each corner, not extracted"
} else {
  verdict 0 "parasitics" "no SPEF for [join $spef_missing {, }] and no placement to estimate from"
  finish
}

# CLOCK NETWORK
# Each clock pin is traced back through buffers and inverters to a clock gate
# or a clock port.
proc driver_of {net} {
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} { return [list port [get_full_name $port]] }
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} { return [list none [get_full_name $net]] }
  set cell [get_cells -of_objects $drivers]
  if {[string match *dlclkp* [get_property $cell ref_name]]} { return [list gate [get_full_name $cell]] }
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] != 1} { return [list other [get_full_name $cell]] }
  return [list buffer $inputs]
}

set net_roots {}
proc net_root {net {depth 0}} {
  global net_roots
  set name [get_full_name $net]
  if {[dict exists $net_roots $name]} { return [dict get $net_roots $name] }
  lassign [driver_of $net] kind object
  if {$kind ne "buffer"} {
    set root [list $kind $object 0]
  } elseif {$depth > 100} {
    set root [list none $name 0]
  } else {
    lassign [net_root [get_nets -of_objects $object] [expr {$depth + 1}]] kind object stages
    set root [list $kind $object [expr {$stages + 1}]]
  }
  dict set net_roots $name $root
  return $root
}

proc clock_root {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return [list none "" 0] }
  net_root $net
}

# GATES
# The clones of the read-side gate share its enable. Repair may have split that net
# with buffers and inverter pairs, so each gate's enable is followed back through them
# to its source.
proc single_driver {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} { return "" }
  get_cells -of_objects $drivers
}

proc driver_input {cell} {
  get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]
}

proc enable_source {cell} {
  set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]]
  for {set depth 0} {$depth < 100 && $net ne ""} {incr depth} {
    set driver [single_driver $net]
    if {$driver eq ""} break
    if {[get_property $driver is_buffer]} {
      set net [driver_input $driver]
      continue
    }
    if {![get_property $driver is_inverter]} break
    set first [single_driver [driver_input $driver]]
    if {$first eq "" || ![get_property $first is_inverter]} break
    set net [driver_input $first]
  }
  expr {$net eq "" ? "" : [get_full_name $net]}
}

set region_names {u_gate_front "front end" u_gate_bit "bit rate" u_gate_write "buffer write"}
set gate_cells [get_cells -quiet -hierarchical -filter "ref_name =~ *dlclkp*"]
set read_enable ""
foreach cell $gate_cells {
  if {[regexp {^u_gate_read[./]} [get_full_name $cell]]} { set read_enable [enable_source $cell] }
}
set gate_domain {}
set gate_region {}
foreach cell $gate_cells {
  set name [get_full_name $cell]
  set label $name
  dict for {prefix region} $region_names {
    if {[regexp "^${prefix}\[./\]" $name]} { set label $region }
  }
  if {$read_enable ne "" && [enable_source $cell] eq $read_enable} { set label "read side" }
  lassign [clock_root [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]] kind port
  dict set gate_domain $name [expr {$kind eq "port" ? $port : "unknown"}]
  dict set gate_region $name $label
}
dict for {prefix region} $region_names {
  set found [expr {$region in [dict values $gate_region]}]
  verdict $found "gate $prefix" [expr {$found ? "found" : "missing"}]
}

# SINKS
set sinks {}
set gate_sinks {}
set untraced 0
set spare_tied 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  lassign [clock_root $pin] kind root stages
  set cell [get_cells -of_objects $pin]
  set macro [expr {![string match sky130_fd_sc_* [get_property $cell ref_name]]}]
  set own_gate 0
  set gate ""
  if {$kind eq "port"} {
    set domain $root
    set region ungated
  } elseif {$kind eq "gate"} {
    set domain [dict get $gate_domain $root]
    set region [dict get $gate_region $root]
    set gate $root
    dict lappend gate_sinks $root $macro
    if {$stages == 0 && $macro} {
      set own_gate [expr {[llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] == 1}]
    }
  } elseif {$kind eq "other" && [string match spare_* [get_full_name $cell]] \
      && [string match *conb* [get_property [get_cells $root] ref_name]]} {
    incr spare_tied
    continue
  } else {
    incr untraced
    continue
  }
  lappend sinks [list $pin $domain $region $stages $macro $own_gate $gate]
}
verdict [expr {$untraced == 0}] "clock pins traced" "[llength $sinks] traced, $untraced reach no port or gate"
if {$spare_tied} { say "spare flops with their clock pin tied low: $spare_tied" }

# BANK GATES
# A clk_sys gate with only macro pins behind it gates a bank's clk1.
dict for {gate kinds} $gate_sinks {
  if {[dict get $gate_domain $gate] eq "clk_sys" && [dict get $gate_region $gate] eq $gate && 0 ni $kinds} {
    dict set gate_region $gate "bank clk1"
  }
}
set sinks [lmap sink $sinks {
  set gate [lindex $sink 6]
  if {$gate ne ""} { lset sink 2 [dict get $gate_region $gate] }
  set sink
}]

# Where clk_sys is gated, every gate on it must fall in one of its regions.
set sys_gates [dict keys [dict filter $gate_domain value clk_sys]]
if {[llength $sys_gates]} {
  set sys_gate_regions [lmap gate $sys_gates { dict get $gate_region $gate }]
  set read_gates [llength [lsearch -all -exact $sys_gate_regions "read side"]]
  set bank_gates [llength [lsearch -all -exact $sys_gate_regions "bank clk1"]]
  set stray [lmap gate $sys_gates {
    if {[dict get $gate_region $gate] in {"read side" "bank clk1"}} continue
    set gate
  }]
  verdict [expr {![llength $stray]}] "gates clk_sys" [expr {[llength $stray] ?
    "in no region: [join $stray {, }]" : "$read_gates read side, $bank_gates bank clk1"}]
}

# Clock pins on each leaf net
set leaf_load {}
foreach sink $sinks {
  lassign $sink pin domain region
  dict incr leaf_load [list $domain $region [get_full_name [get_nets -of_objects $pin]]]
}

# REGIONS
# Each domain's regions in a fixed order, then its whole.
set known {clk_smp {"front end" "bit rate" "buffer write" ungated} clk_sys {"read side" "bank clk1" ungated} clk_ring ungated}
set regions {}
set flops {}
set macros {}
set direct {}
foreach sink $sinks {
  lassign $sink pin domain region stages macro own_gate
  foreach key [list [list $domain $region] [list $domain all]] {
    dict incr flops $key [expr {!$macro}]
    dict incr macros $key $macro
    dict incr direct $key [expr {$stages == 0 && !$own_gate}]
  }
}
dict for {domain names} $known {
  foreach region $names {
    if {[dict exists $flops [list $domain $region]]} { lappend regions [list $domain $region] }
  }
}
foreach key [dict keys $flops] {
  if {$key ni $regions && [lindex $key 1] ne "all"} { lappend regions $key }
}

# TREE
# The tree is missing where a sink hangs on its region's root net, or where one
# net drives more clock pins than a leaf cluster holds. A macro pin alone on the
# output of its gate is not counted, because that gate stands in place of the pin buffer.
set leaf_limit 64
set largest {}
dict for {key load} $leaf_load {
  set region [lrange $key 0 1]
  if {![dict exists $largest $region] || $load > [dict get $largest $region]} { dict set largest $region $load }
}
set bare {}
foreach key $regions {
  set count [dict get $direct $key]
  set total [expr {[dict get $flops $key] + [dict get $macros $key]}]
  if {$count} {
    lappend bare "[join $key { }] ($count of $total on the root net)"
  } elseif {[dict get $largest $key] > $leaf_limit} {
    lappend bare "[join $key { }] ([dict get $largest $key] of $total on one net)"
  }
}
set tree_built [expr {![llength $bare]}]
set leaf_most [tcl::mathfunc::max 0 {*}[dict values $largest]]
verdict $tree_built "clock tree" [expr {$tree_built ? "built, at most $leaf_most clock pins on a net" : "missing in [join $bare {, }]"}]

# CONSTRAINTS
set clock_tree_built $tree_built
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# GATE ENABLE SLACK
# The setup check at each gate's GATE pin, with the derates of the constraints. The
# launching register is the instance of the worst path's start pin.
package require json
proc enable_check {pin corner} {
  with_output_to_variable text [list report_checks -to $pin -path_delay max -scenes $corner -format json]
  # Warnings may come ahead of the report.
  set checks [dict get [json::json2dict [string range $text [string first "\{" $text] end]] checks]
  if {![llength $checks]} { return {"" ""} }
  set check [lindex $checks 0]
  list [sta::time_sta_ui [dict get $check slack]] [regsub {/[^/]+$} [dict get $check startpoint] ""]
}

set enable {}
set launch {}
foreach corner [dict keys $corners] {
  dict for {gate region} $gate_region {
    set pin [get_pins -of_objects [get_cells $gate] -filter "lib_pin_name == GATE"]
    lassign [enable_check $pin $corner] slack start
    dict set enable $corner $gate $slack
    dict set launch $corner $gate $start
  }
}

# INSERTION DELAY
# Insertion and skew are read without the derates, which belong to the path
# checks. With them every tree would show a tenth of its delay as skew.
unset_timing_derate

# Arrival of the port's rising edge, as a rise or, past an inverter, a fall.
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> clock rise_early rise_late fall_early fall_late]} {
    return ""
  }
  foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
    if {[string is double -strict $early] && [string is double -strict $late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  return ""
}

# A time in ns for the tables. A ternary expr would print 10.110 as 10.11.
proc ns {value {blank none}} {
  if {$value eq ""} { return $blank }
  format %.3f $value
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [lindex $sorted 0] $mean [lindex $sorted end]
}

# Figures against the targets, per corner, for the summary table
set figures {}
proc figure {name key corner value ok} {
  global figures
  dict set figures [list $name $key] $corner [list $value $ok]
}

# GATED SHARE
set smp_flops [expr {[dict exists $flops {clk_smp all}] ? [dict get $flops {clk_smp all}] : 0}]
set smp_gated [expr {$smp_flops - ([dict exists $flops {clk_smp ungated}] ? [dict get $flops {clk_smp ungated}] : 0)}]
set share [expr {$smp_flops ? double($smp_gated) / $smp_flops : 0.0}]

# The clk_sys share has no limit.
proc tally {table key} {
  expr {[dict exists $table $key] ? [dict get $table $key] : 0}
}
set sys_flops [tally $flops {clk_sys all}]
set sys_read [tally $flops {clk_sys {read side}}]
set sys_pins [tally $macros {clk_sys all}]
set sys_bank [tally $macros {clk_sys {bank clk1}}]
set sys_share [expr {$sys_flops ? double($sys_read) / $sys_flops : 0.0}]

# REPORT
say ""
say [format "clk_smp flops behind the gates: %d of %d (%.1f %%)" $smp_gated $smp_flops [expr {100.0 * $share}]]
if {[llength $sys_gates]} {
  say [format "clk_sys flops behind the read-side gates: %d of %d (%.1f %%), clk1 pins behind their gates: %d of %d" \
    $sys_read $sys_flops [expr {100.0 * $sys_share}] $sys_bank $sys_pins]
}
set summaries {}
set latest_sinks {}
set gate_clock {}
set gate_leaves {}
set gate_load {}
set gate_width [tcl::mathfunc::max 22 {*}[lmap gate [dict keys $gate_region] { string length $gate }]]
foreach corner [dict keys $corners] {
  set times {}
  set latest {}
  set missing 0
  set leaf_times {}
  foreach sink $sinks {
    lassign $sink pin domain region stages macro own_gate gate
    set time [arrival $pin $corner]
    if {$time eq ""} {
      incr missing
      continue
    }
    if {$gate ne ""} { dict lappend leaf_times $gate $time }
    foreach key [list [list $domain $region] [list $domain all]] {
      dict lappend times $key $time
      if {![dict exists $latest $key] || $time > [lindex [dict get $latest $key] 0]} {
        dict set latest $key [list $time $pin]
      }
    }
  }
  dict set latest_sinks $corner $latest

  say ""
  say "corner $corner ([dict get $corners $corner] RC)"
  say [format "  %-9s %-13s %6s %6s %7s %7s %7s %7s" domain region flops macros "min ns" "mean ns" "max ns" "skew ns"]
  set summary {}
  foreach key $regions {
    set domain [lindex $key 0]
    set rows [list $key]
    if {$key eq [lindex [lsearch -all -inline -index 0 $regions $domain] end] && [llength [lsearch -all -index 0 $regions $domain]] > 1} {
      lappend rows [list $domain all]
    }
    foreach row $rows {
      if {![dict exists $times $row]} continue
      lassign [statistics [dict get $times $row]] low mean high
      dict set summary $row [list $low $mean $high]
      say [format "  %-9s %-13s %6d %6d %7.3f %7.3f %7.3f %7.3f" {*}$row [dict get $flops $row] [dict get $macros $row] $low $mean $high [expr {$high - $low}]]
    }
    if {[dict exists $times [list $domain all]] && ![dict exists $summary [list $domain all]]} {
      dict set summary [list $domain all] [statistics [dict get $times [list $domain all]]]
    }
  }
  dict set summaries $corner $summary

  # Gates, with their clock against the mean of their own leaves, their delay from CLK to
  # GCLK, and their load: the clock pins behind them and the pins and capacitance on GCLK
  say [format "  %-*s %-13s %8s %7s %8s %8s %6s %6s %8s  %s" $gate_width gate region "slack ns" "CLK ns" "leaf ns" \
    "delay ns" sinks fanout "load fF" "launched by"]
  dict for {gate slack} [dict get $enable $corner] {
    set region [dict get $gate_region $gate]
    set time [arrival [get_pins -of_objects [get_cells $gate] -filter "lib_pin_name == CLK"] $corner]
    dict set gate_clock $corner $gate $time
    set leaves [expr {[dict exists $leaf_times $gate] ? [lindex [statistics [dict get $leaf_times $gate]] 1] : ""}]
    dict set gate_leaves $corner $gate $leaves
    set sink_count [expr {[dict exists $gate_sinks $gate] ? [llength [dict get $gate_sinks $gate]] : 0}]
    set output [get_pins -of_objects [get_cells $gate] -filter "lib_pin_name == GCLK"]
    set output_time [arrival $output $corner]
    set delay [expr {$time eq "" || $output_time eq "" ? "" : $output_time - $time}]
    set net [get_nets -quiet -of_objects $output]
    set pins [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
    set load [expr {$net eq "" ? "" : 1e15 * [$net capacitance $corner max]}]
    dict set gate_load $corner $gate [list $delay $sink_count $pins $load]
    say [format "  %-*s %-13s %8s %7s %8s %8s %6d %6d %8s  %s" $gate_width $gate $region \
      [ns $slack "no path"] [ns $time] [ns $leaves] [ns $delay] $sink_count $pins [expr {$load eq "" ? "none" : [format %.1f $load]}] \
      [expr {$slack eq "" ? "" : [dict get $launch $corner $gate]}]]
  }

  # TARGETS AT THIS CORNER
  foreach {domain prefix} {clk_smp smp clk_sys sys} {
    if {![dict exists $summary [list $domain all]]} {
      verdict 0 "$domain insertion $corner" "no sinks measured"
      figure "$domain insertion" ${prefix}_insertion $corner "" 0
      figure "$domain skew" ${prefix}_skew $corner "" 0
      continue
    }
    lassign [dict get $summary [list $domain all]] low mean high
    set limit [dict get $limits ${prefix}_insertion]
    verdict [expr {$high <= $limit}] "$domain insertion $corner" [format "%.3f ns, limit %.3f" $high $limit]
    figure "$domain insertion" ${prefix}_insertion $corner $high [expr {$high <= $limit}]
    set limit [dict get $limits ${prefix}_skew]
    verdict [expr {$high - $low <= $limit}] "$domain skew $corner" [format "%.3f ns, limit %.3f" [expr {$high - $low}] $limit]
    figure "$domain skew" ${prefix}_skew $corner [expr {$high - $low}] [expr {$high - $low <= $limit}]
  }
  set means {}
  dict for {key values} $summary {
    lassign $key domain region
    if {$domain eq "clk_smp" && $region ne "all"} { lappend means [lindex $values 1] }
  }
  if {[llength $means] > 1} {
    set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    set limit [dict get $limits region_mean_spread]
    verdict [expr {$spread <= $limit}] "clk_smp region means $corner" [format "%.3f ns apart, limit %.3f" $spread $limit]
    figure "clk_smp region mean spread" region_mean_spread $corner $spread [expr {$spread <= $limit}]
  }
  set limit [dict get $limits enable_slack]
  dict for {gate slack} [dict get $enable $corner] {
    set ok [expr {$slack ne "" && $slack >= $limit}]
    verdict $ok "enable slack [lindex [split $gate ./] 0] $corner" [expr {$slack eq "" ? "no path ends at GATE" : [format "%.3f ns, limit %.3f" $slack $limit]}]
    figure "enable slack, $gate" enable_slack $corner $slack $ok
  }
  verdict [expr {$missing == 0}] "clock arrivals $corner" "$missing of [llength $sinks] clock pins without one"
}

say ""
set limit [dict get $limits gated_share]
verdict [expr {$share >= $limit}] "clk_smp gated share" [format "%.1f %%, limit %.1f %%" [expr {100.0 * $share}] [expr {100.0 * $limit}]]
figure "clk_smp gated share" gated_share all [expr {100.0 * $share}] [expr {$share >= $limit}]
if {!$tree_built} { say "note: no clock tree, so the figures above are not the tree's" }

# INSERTION BREAKDOWN
# The clk_smp insertion to the latest sink of each region and of the whole domain, at
# the slow corner, split by the kind of cell on the path. A stage runs from its cell's
# input pin to the next stage's input pin, so it carries the wire it drives. The port's
# own wire counts as trunk. The names are those that the clock scripts give.
set slow_corner ss_100C_1v60
set stage_kinds {trunk gate "spine chain" "local tree" balancing}

proc stage_kind {cell} {
  if {$cell eq "" || [string match clk_smp_trunk_buffer_* $cell]} { return trunk }
  if {$cell eq "clk_smp_ungated_root" || [string match *dlclkp* [get_property [get_cells $cell] ref_name]]} { return gate }
  if {[string match {*_balance[0-9]*} $cell]} { return balancing }
  if {[string match *_chain_buffer_* $cell] || [string match *_branch_buffer_* $cell]} { return "spine chain" }
  return "local tree"
}

# Cells from the clock port down to a clock pin, each with its input pin
proc clock_stages {pin} {
  set stages {}
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 100} {incr depth} {
    lassign [driver_of $net] kind object
    if {$kind eq "port"} {
      return [linsert $stages 0 [list "" [get_ports $object]]]
    } elseif {$kind eq "gate"} {
      set input [get_pins -of_objects [get_cells $object] -filter "lib_pin_name == CLK"]
    } elseif {$kind eq "buffer"} {
      set input $object
    } else {
      error "the clock path to [get_full_name $pin] stops at $object"
    }
    set stages [linsert $stages 0 [list [get_full_name [get_cells -of_objects $input]] $input]]
    set net [get_nets -of_objects $input]
  }
  error "the clock path to [get_full_name $pin] is over 100 stages deep"
}

set breakdown {}
set smp_keys [concat [lsearch -all -inline -index 0 $regions clk_smp] {{clk_smp all}}]
foreach key $smp_keys {
  if {![dict exists $latest_sinks $slow_corner $key]} continue
  lassign [dict get $latest_sinks $slow_corner $key] total pin
  set parts [dict create]
  foreach kind $stage_kinds { dict set parts $kind 0.0 }
  set stages [clock_stages $pin]
  set times [lmap stage $stages { arrival [lindex $stage 1] $slow_corner }]
  if {"" in $times} { error "no arrival on the clock path to [get_full_name $pin]" }
  dict set parts trunk [lindex $times 0]
  foreach stage $stages start $times end [concat [lrange $times 1 end] $total] {
    set kind [stage_kind [lindex $stage 0]]
    dict set parts $kind [expr {[dict get $parts $kind] + $end - $start}]
  }
  dict set breakdown $key [list [get_full_name $pin] $total $parts]
}

say ""
say "clk_smp insertion to the latest sink at $slow_corner"
say [format "  %-13s %7s %7s %7s %7s %7s %7s  %-16s %s" region "total" trunk gate chain tree balance "largest" "sink"]
dict for {key record} $breakdown {
  lassign $record pin total parts
  set largest [lindex [lsort -real -decreasing -stride 2 -index 1 $parts] 0]
  say [format "  %-13s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f  %-16s %s" [lindex $key 1] $total \
    {*}[lmap kind $stage_kinds { dict get $parts $kind }] \
    [format "%s %.0f %%" $largest [expr {100.0 * [dict get $parts $largest] / $total}]] $pin]
}

# DOCUMENT
# Written whole to a side file and then moved, so that a failed run leaves the last one.
proc rst_table {header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  foreach row [linsert $rows 0 $header] {
    lappend lines [string trimright [join [lmap width $widths cell $row { format "%-*s" $width $cell }] "  "]]
    if {$row eq $header} { lappend lines $rule }
  }
  lappend lines $rule ""
}

proc rst_paragraph {text {width 88}} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > $width} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line ""
}

proc rst_heading {title mark} {
  list $title [string repeat $mark [string length $title]] ""
}


if {$document_file ne ""} {
  set command [setting CLOCK_COMMAND "make clock-doc"]
  set changed [setting CLOCK_DIRTY 0]
  set state [expr {$changed > 0 ? " with uncommitted changes in $changed tracked files" : ""}]
  set spef_names [lmap corner [dict keys $spef_files] { file tail [dict get $spef_files $corner] }]
  set doc [rst_heading [setting CLOCK_TITLE "Gansu-RDC clock report"] =]
  set doc [linsert $doc 0 [lindex $doc 1]]
  lappend doc {*}[rst_paragraph "This document is generated by ``$command`` from commit\
    ``[setting CLOCK_COMMIT]``$state, and is not edited by hand. It gives the clock trees of\
    the routed layout ``$design_file`` at three corners, with the extracted parasitics in\
    ``$spef_dir`` ([join [lrange $spef_names 0 end-1] {, }] and [lindex $spef_names end]).\
    The limits are the specification's (Gansu-RDC specification, Clocking and Clock\
    insertion)."]

  # Targets
  lappend doc {*}[rst_heading Targets -]
  lappend doc "Each figure is the worst over the three corners." ""
  set rows {}
  dict for {item by_corner} $figures {
    lassign $item name key
    set floor [expr {$key in $floors}]
    set unit [expr {$key eq "gated_share" ? "%" : "ns"}]
    set limit [dict get $limits $key]
    if {$key eq "gated_share"} { set limit [expr {100.0 * $limit}] }
    set met [expr {[llength [lsearch -all -index 1 [dict values $by_corner] 0]] == 0}]
    set worst ""
    set worst_corner ""
    dict for {corner record} $by_corner {
      set value [lindex $record 0]
      if {$value eq ""} {
        set worst none
        set worst_corner $corner
        break
      }
      if {$worst eq "" || ($floor ? $value < $worst : $value > $worst)} {
        set worst $value
        set worst_corner $corner
      }
    }
    if {[regexp {^enable slack, (.*)$} $name -> gate]} { set name "enable slack of ``$gate``" }
    regsub {^(clk_\w+)} $name {``\1``} name
    set digits [expr {$unit eq "%" ? 1 : 3}]
    lappend rows [list $name \
      "[expr {$floor ? {at least} : {at most}}] [format %.${digits}f $limit] $unit" \
      [expr {$worst eq "none" ? "none" : "[format %.${digits}f $worst] $unit"}] \
      $worst_corner [expr {$met ? "met" : "missed"}]]
  }
  lappend doc {*}[rst_table {Target Limit Figure Corner Result} $rows]

  # Regions
  lappend doc {*}[rst_heading Regions -]
  lappend doc {*}[rst_paragraph "Arrivals are taken without the constraints' derates, as the\
    mean of the early and late arrival at each flop and macro clock pin. Skew is the\
    greatest less the least."]
  if {[llength $sys_gates]} {
    lappend doc {*}[rst_paragraph "In ``clk_sys`` the read side holds the registers behind the\
      read-side gate and its clones, which share its enable, and bank clk1 holds the macros'\
      ``clk1`` pins, each behind its bank gate."]
  }
  foreach corner [dict keys $corners] {
    set summary [dict get $summaries $corner]
    lappend doc {*}[rst_heading $corner ~]
    set rows {}
    foreach key $regions {
      set domain [lindex $key 0]
      set keys [list $key]
      if {$key eq [lindex [lsearch -all -inline -index 0 $regions $domain] end] && [llength [lsearch -all -index 0 $regions $domain]] > 1} {
        lappend keys [list $domain all]
      }
      foreach row $keys {
        if {![dict exists $summary $row]} continue
        lassign [dict get $summary $row] low mean high
        lappend rows [list "``$domain``" [lindex $row 1] [dict get $flops $row] [dict get $macros $row] \
          [ns $low] [ns $mean] [ns $high] [ns [expr {$high - $low}]]]
      }
    }
    lappend doc {*}[rst_table {Clock Region Flops "Macro pins" "Least (ns)" "Mean (ns)" "Greatest (ns)" "Skew (ns)"} $rows]
  }

  # Gates
  lappend doc {*}[rst_heading Gates -]
  lappend doc {*}[rst_paragraph "The enable slack is the setup check at the gate's GATE pin,\
    with derates, and the launching register starts its worst path. The gate clock is the\
    arrival at the CLK pin and the mean leaf is that of the flop and macro clock pins behind\
    the gate, both without derates. The gate delay runs from CLK to GCLK. The gate's load is\
    given by the clock pins behind it, the input pins on its GCLK net (its fanout) and that\
    net's capacitance at the corner, wire and pins together."]
  set rows {}
  dict for {gate region} $gate_region {
    foreach corner [dict keys $corners] {
      set slack [dict get $enable $corner $gate]
      set time [dict get $gate_clock $corner $gate]
      set leaves [dict get $gate_leaves $corner $gate]
      lassign [dict get $gate_load $corner $gate] delay sink_count pins load
      lappend rows [list "``$gate``" $region $corner [ns $slack] \
        [expr {$slack eq "" ? "none" : "``[dict get $launch $corner $gate]``"}] \
        [ns $time] [ns $delay] $sink_count $pins [expr {$load eq "" ? "none" : [format %.1f $load]}] \
        [ns $leaves] [ns [expr {$time eq "" || $leaves eq "" ? "" : $leaves - $time}]]]
    }
  }
  lappend doc {*}[rst_table {Gate Region Corner "Enable slack (ns)" "Launching register" "Gate clock (ns)" "Gate delay (ns)"
    "Clock pins" Fanout "Load (fF)" "Mean leaf (ns)" "Leaves after gate (ns)"} $rows]

  # Gated share
  lappend doc {*}[rst_heading "Gated share" -]
  set counts [lmap count [list $smp_gated $smp_flops] { regsub {(\d)(\d{3})$} $count {\1,\2} }]
  lappend doc {*}[rst_paragraph [format "%s of the %s ``clk_smp`` flops (%.1f %%) are behind the three gates." \
    {*}$counts [expr {100.0 * $share}]]]
  set rows {}
  foreach key [lsearch -all -inline -index 0 $regions clk_smp] {
    set count [dict get $flops $key]
    lappend rows [list [lindex $key 1] $count [format "%.1f" [expr {$smp_flops ? 100.0 * $count / $smp_flops : 0.0}]]]
  }
  lappend doc {*}[rst_table {Region Flops "Share (%)"} $rows]
  if {[llength $sys_gates]} {
    lappend doc {*}[rst_paragraph [format "In ``clk_sys``, %d of the %d flops (%.1f %%) are behind the\
      read-side gates, and %d of the %d ``clk1`` pins are behind their bank gates. No limit is\
      set for this share." $sys_read $sys_flops [expr {100.0 * $sys_share}] $sys_bank $sys_pins]]
  }

  # Breakdown
  lappend doc {*}[rst_heading "Insertion delay at $slow_corner" -]
  lappend doc {*}[rst_paragraph "The ``clk_smp`` insertion to the latest sink of each region,\
    and of the whole domain, is split by the kind of cell on its path. A stage counts from\
    its cell's input pin to the next stage's input pin, so it includes the wire it drives.\
    The trunk runs from the pin to the loads of the tap net. For the ungated branch the\
    gate column holds its root buffer. The spine chain holds the chain and branch buffers,\
    and balancing holds the delay cells put ahead of a branch root to match the latest\
    branch."]
  set rows {}
  dict for {key record} $breakdown {
    lassign $record pin total parts
    set largest [lindex [lsort -real -decreasing -stride 2 -index 1 $parts] 0]
    lappend rows [list [lindex $key 1] "``$pin``" [ns $total] {*}[lmap kind $stage_kinds { ns [dict get $parts $kind] }] \
      [format "%s (%.0f %%)" $largest [expr {100.0 * [dict get $parts $largest] / $total}]]]
  }
  lappend doc {*}[rst_table {Region "Latest sink" "Insertion (ns)" "Trunk (ns)" "Gate (ns)" "Spine chain (ns)" "Local tree (ns)" "Balancing (ns)" "Largest share"} $rows]

  file mkdir [file dirname $document_file]
  set out [open $document_file.part w]
  puts -nonewline $out [join [lrange $doc 0 end-1] \n]
  puts $out ""
  close $out
  file rename -force $document_file.part $document_file
  say "document: $document_file"
}
finish
