source flow/settings.tcl
set_thread_count $threads

# One script times both layouts, each from its final DEF and its own extraction, so
# release 1.3 and release 1.4 are read in the same way. Each corner is loaded in a run of
# its own, since slews read with several corners loaded are the worst over all of them.
set layout $::env(ECO2_REPORT_LAYOUT)
set corner_name $::env(ECO2_REPORT_CORNER)
set stage $::env(ECO2_REPORT_NAME)_$corner_name
dict set rc_scales nom {1.0 1.0}
set corners [dict create $corner_name [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner_name]]
set slow_corner $corner_name
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $layout/final.def
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $func_sdc
foreach corner [dict keys $corners] {
  read_spef -corner $corner $layout/spef/$corner.spef
}
set parasitics_source "extracted from $layout/final.def as sign-off extracts"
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

# CHANGED NETS
# Slew and load on the nets of the metal-only change, and the worst setup and hold of the
# paths through them. Release 1.3 has the same nets but the new one.
set changed_file [open $::env(ECO2_REPORT_NETS)]
set changed [lsearch -all -inline -not -exact [split [read $changed_file] \n] {}]
close $changed_file
puts $file "\nchanged nets"
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $file [format "net %-28s not in this layout" $name]
    continue
  }
  foreach corner [dict keys $corners] {
    set worst_slew 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [get_property -object_type pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {$slew ne "" && $slew > $worst_slew} { set worst_slew $slew }
    }
    set through [get_nets -quiet $name]
    set setup [find_timing_paths -path_delay max -through $through -scenes $corner -group_path_count 1]
    set hold [find_timing_paths -path_delay min -through $through -scenes $corner -group_path_count 1]
    set setup_slack [expr {[llength $setup] ? [format %.3f [expr {[[lindex $setup 0] slack] * 1e9}]] : "-"}]
    set hold_slack [expr {[llength $hold] ? [format %.3f [expr {[[lindex $hold 0] slack] * 1e9}]] : "-"}]
    puts $file [format "net %-28s %-14s slew %6.1f ps  setup %8s ns  hold %8s ns  sinks %d" \
      $name $corner [expr {$worst_slew * 1e3}] $setup_slack $hold_slack [expr {[llength [$net getITerms]] - 1}]]
  }
}
close $file
