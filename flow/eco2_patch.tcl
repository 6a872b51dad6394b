source flow/settings.tcl
source flow/eco2_settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $eco_start_dir/final.def
set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_register {inst} {
  expr {[[$inst getMaster] isSequential] || [string match *dlclkp* [[$inst getMaster] getName]]}
}

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance_um {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / 1000.0}
}

# A net and the nets behind the buffers that it drives
proc copies {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
        lappend frontier [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# ENABLE CONE
# Every input pin of the combinational logic in front of the read gates' latch.
set gate [$block findInst $eco_gate]
if {$gate eq "NULL"} { error "no read gate $eco_gate" }
set enable [[$gate findITerm GATE] getNet]
set cone_pins {}
set visited [dict create]
set frontier [list $enable]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  set source [driver $net]
  if {$source eq "NULL"} continue
  set inst [$source getInst]
  if {[is_register $inst]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend cone_pins $iterm
    lappend frontier [$iterm getNet]
  }
}

# PENDING REQUEST
# The XOR of the synchronized toggle and toggle_seen, and any buffers behind it.
lassign $eco_request_inputs synced_name seen_name
set synced [$block findNet $synced_name]
set seen [$block findNet $seen_name]
set request_gates {}
foreach iterm [$synced getITerms] {
  set inst [$iterm getInst]
  if {![string match *xor2* [[$inst getMaster] getName]]} continue
  foreach other [$inst getITerms] {
    if {[$other getNet] eq $seen && [$other isInputSignal]} { lappend request_gates $inst }
  }
}
if {[llength $request_gates] != 1} { error "expected one XOR of $synced_name and $seen_name, found [llength $request_gates]" }
set request_nets [copies [[[lindex $request_gates 0] findITerm X] getNet]]
set sinks {}
foreach iterm $cone_pins {
  if {[lsearch -exact $request_nets [$iterm getNet]] >= 0
      && ![regexp {__(buf|clkbuf)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
    lappend sinks $iterm
  }
}
if {[llength $sinks] != 1} { error "expected one enable pin on the request, found [llength $sinks]" }
set sink [lindex $sinks 0]
set request [$sink getNet]
set sink_name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
set sink_net $request
puts "eco2: request [$request getName] enters the enable at $sink_name"

# READ ENABLE
set read_enable [$block findNet $eco_read_enable]
if {$read_enable eq "NULL" || [driver $read_enable] eq "NULL"} { error "no driven net $eco_read_enable" }
if {![is_register [[driver $read_enable] getInst]]} { error "$eco_read_enable is not a register output" }

proc nearest {nets here} {
  set best {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] in $::eco_taken_pins} continue
      set length [distance_um $here [centre $iterm]]
      if {$best eq {} || $length < [lindex $best 1]} {
        set best [list $net $length "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $best
}

# Each signal may be taken from its own net or from a buffered copy of it, at the pin of
# that net nearest the spare. The request's own pin into the enable leaves its net, so it
# is no tap, and its net comes first, so that a tap as near on another copy changes no
# further net.
set eco_taken_pins [list [[$sink getInst] getName]]
set request_nets [concat [list $sink_net] [lsearch -all -inline -not -exact $request_nets $sink_net]]
set read_enable_nets [copies $read_enable]

# SPARE GATE
# The free AND-OR of the group nearest to the two signals and the enable pin.
set best NULL
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $eco_and_master} continue
  if {[[$inst findITerm X] getNet] ne "NULL"} continue
  set tie [[$inst findITerm A1] getNet]
  if {$tie eq "NULL" || [[[driver $tie] getMTerm] getName] ne "LO"} continue
  if {[[$inst findITerm A2] getNet] ne $tie || [[$inst findITerm B1] getNet] ne $tie} continue
  set here [centre [$inst findITerm X]]
  set taps [list [nearest $request_nets $here] [nearest $read_enable_nets $here] \
    [list NULL [distance_um $here [centre $sink]] $sink_name]]
  set length [tcl::mathop::+ {*}[lmap tap $taps { lindex $tap 1 }]]
  if {$best eq "NULL" || $length < $best_length} {
    set best $inst
    set best_length $length
    set best_taps $taps
  }
}
if {$best eq "NULL"} { error "no free $eco_and_master spare" }
set spare $best
set tie [[$spare findITerm A1] getNet]
set here [centre [$spare findITerm X]]
lassign $best_taps request_tap read_enable_tap sink_tap
set request [lindex $request_tap 0]
set read_enable_tapped [lindex $read_enable_tap 0]
foreach tap $best_taps {
  if {[lindex $tap 1] > $eco_long_wire} { error "[$spare getName] is [format %.1f [lindex $tap 1]] um from [lindex $tap 2]; that wire needs a repeater pair" }
}

# NETLIST EDIT
# The spare keeps its name and place. A1 and A2 leave the tie net, B1 stays on it.
set new_net [odb::dbNet_create $block $eco_new_net]
$new_net setSigType SIGNAL
[$spare findITerm A1] disconnect
[$spare findITerm A1] connect $request
[$spare findITerm A2] disconnect
[$spare findITerm A2] connect $read_enable_tapped
[$spare findITerm X] connect $new_net
$sink disconnect
$sink connect $new_net
set changed [lsort -unique [list [$sink_net getName] [$request getName] [$read_enable_tapped getName] [$new_net getName] [$tie getName]]]

# REPORT
file mkdir $report_dir
set file [open $report_dir/eco2_changes.rpt w]
puts $file "spare [$spare getName] ([[$spare getMaster] getName]) at [format {(%.2f, %.2f)} {*}[lmap v $here {expr {$v / 1000.0}}]] um"
puts $file "  A1 <- [$request getName], A2 <- [$read_enable_tapped getName] ($eco_read_enable), B1 on [$tie getName], X -> [$new_net getName]"
puts $file "  [$new_net getName] -> $sink_name, in place of [$sink_net getName]"
foreach tap $best_taps pin {A1 A2 X} {
  puts $file [format "distance %-3s to nearest pin %-40s %8.1f um" $pin [lindex $tap 2] [lindex $tap 1]]
}
foreach name $changed {
  puts $file "changed net $name"
}
close $file

set file [open $build_dir/changed_nets.txt w]
puts $file [join $changed \n]
close $file

write_def $build_dir/patch.def
