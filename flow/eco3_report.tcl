source flow/settings.tcl
source flow/eco3_settings.tcl
set_thread_count $threads

# One script times release 1.4 and every routed ECO layout, each from its DEF and its own
# extraction, so that they are read in the same way. Each corner is loaded in a run of
# its own, since slews read with several corners loaded are the worst over all of them.
set def_file $::env(ECO3_REPORT_DEF)
set spef_dir $::env(ECO3_REPORT_SPEF)
set corner_name $::env(ECO3_REPORT_CORNER)
set stage $::env(ECO3_REPORT_NAME)_$corner_name
dict set rc_scales nom {1.0 1.0}
set corners [dict create $corner_name [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner_name]]
set slow_corner $corner_name
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $def_file
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
foreach corner [dict keys $corners] {
  read_spef -corner $corner $spef_dir/$corner.spef
}
set parasitics_source "extracted from $def_file as sign-off extracts"
source flow/corner_report.tcl

set block [ord::get_db_block]
set file [open $report_dir/${stage}_timing.rpt a]

# CLOCK PINS
# The worst slew at a register or macro clock pin, and apart from those at a clock gate's
# clock input. Spare flops have their clock tied low and are left out.
set kinds {sinks {} gates {}}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  set kind [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "gates" : "sinks"}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      dict lappend kinds $kind "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts $file ""
dict for {kind names} $kinds {
  set worst 0.0
  set worst_pin -
  foreach name $names {
    set slew [get_property -object_type pin [get_pins $name] slew_max]
    if {$slew eq "" || $slew eq "INF"} { error "no slew at clock pin $name" }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
  puts $file [format "clock pin slew %-6s %-14s %8.1f ps  %s (%d pins)" $kind $corner_name [expr {$worst * 1e3}] $worst_pin [llength $names]]
}

# CLOCK-GATE ENABLES
# The slack at each gate's enable, by the setup check of its latch.
puts $file ""
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
  set paths [find_timing_paths -path_delay max -to [get_pins [$inst getName]/GATE] -scenes $corner_name -group_path_count 1]
  set slack [expr {[llength $paths] ? [format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]] : "-"}]
  puts $file [format "enable slack %-36s %-14s %8s ns" [$inst getName] $corner_name $slack]
}

# CHANGED NETS
# Worst slew on the nets of the ECO and the worst setup and hold through them; nets that
# a layout lacks are named.
set changed_file [open $::env(ECO3_REPORT_NETS)]
set changed [lsearch -all -inline -not -exact [split [read $changed_file] \n] {}]
close $changed_file
set worst_slew 0.0
set worst_net -
set missing 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    incr missing
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property -object_type pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_net $name
    }
  }
}
puts $file [format "\nchanged nets %d in this layout, %d not in it; worst slew %.1f ps on %s" \
  [expr {[llength $changed] - $missing}] $missing [expr {$worst_slew * 1e3}] $worst_net]
close $file
