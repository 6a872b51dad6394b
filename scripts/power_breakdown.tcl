source flow/settings.tcl

# SETTINGS AND VERDICTS
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set failed 0
set checks {}
proc verdict {ok item detail} {
  global failed checks
  if {!$ok} { incr failed }
  set line [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  puts $line
  lappend checks $line
}
proc finish {} {
  global failed
  puts [expr {$failed ? "FAIL power breakdown: $failed failed, no table written" : "PASS power breakdown"}]
  exit [expr {$failed ? 1 : 0}]
}

# INPUTS
set out_dir [setting POWER_OUT build/signoff/$design]
set table_file $out_dir/power/instances.tsv
set report_file $out_dir/report.json
set def_file [setting POWER_DEF $build_dir/final.def]
set limits_file [setting POWER_LIMITS signoff/$design.limits.toml]
set rst_file [setting POWER_TABLE ""]
set macro_lef [setting POWER_MACRO_LEF $macro_lef]
set inputs [list $table_file $report_file $def_file $limits_file $tech_lef $cell_lef $macro_lef]
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file]} { verdict 0 input "missing or unreadable $file" }
}
if {$rst_file eq ""} { verdict 0 output "POWER_TABLE names no file" }
if {$failed} finish

# INSTANCES.TSV
set header "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set columns {internal_w switching_w leakage_w total_w}
set number {^[-+]?([0-9]+\.?[0-9]*|\.[0-9]+)([eE][-+]?[0-9]+)?$}
set file [open $table_file]
if {[gets $file line] < 0 || $line ne $header} {
  verdict 0 instances.tsv "line 1 is not the header '[string map {\t " "} $header]'"
}
set line_number 1
set bad 0
set table_order {}
while {[gets $file line] >= 0} {
  incr line_number
  set fields [split $line \t]
  set problem ""
  if {[llength $fields] != 6} {
    set problem "[llength $fields] columns, not 6"
  } else {
    lassign $fields name cell
    set values [lrange $fields 2 5]
    if {![regexp {^\S+$} $name]} { set problem "no instance name" }
    if {$problem eq "" && ![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $cell]} { set problem "cell '$cell' is not a cell name" }
    foreach column $columns value $values {
      if {$problem eq "" && ![regexp $number $value]} { set problem "$column '$value' is not a number" }
    }
    if {$problem eq ""} {
      lassign $values internal switching leakage total
      set sum [expr {$internal + $switching + $leakage}]
      if {abs($total - $sum) > 1e-6 * (abs($internal) + abs($switching) + abs($leakage)) + 1e-18} {
        set problem "total_w $total is not the sum of the other three, $sum"
      } elseif {[info exists power($name)]} {
        set problem "instance $name is also on line $line_of($name)"
      }
    }
  }
  if {$problem ne ""} {
    incr bad
    if {$bad <= 10} { verdict 0 instances.tsv "line $line_number: $problem" }
    continue
  }
  set power($name) $values
  set cell_of($name) $cell
  set line_of($name) $line_number
  lappend table_order $name
}
close $file
if {$bad > 10} { verdict 0 instances.tsv "[expr {$bad - 10}] more lines that do not parse" }
if {$failed} finish
puts "read $table_file: [llength $table_order] instances on lines 2 to $line_number"

# REPORT.JSON AND LIMITS
# Keys are matched with their quotes to avoid power_mw also matching macro_power_mw.
set file [open $report_file]
set text [read $file]
close $file
set figures [dict create]
foreach figure {power_mw internal_power_mw switching_power_mw leakage_power_mw clock_power_mw sequential_power_mw combinational_power_mw macro_power_mw} {
  if {[regexp "\"$figure\"\\s*:\\s*(\[-+0-9.eE\]+)" $text -> value] && [regexp $number $value]} {
    dict set figures $figure $value
  }
}
if {![dict exists $figures power_mw]} { verdict 0 report.json "no power_mw in $report_file" }

# Macro allowance, mW per instance
set macro_mw [dict create]
set section ""
set file [open $limits_file]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*\[+\s*([^]\s]+)\s*\]+} $line -> section]} continue
  if {$section eq "power" && [regexp {^\s*macro_mw\.("?)([^"=\s]+)\1\s*=\s*(\S+)} $line -> - master value] && [regexp $number $value]} {
    dict set macro_mw $master $value
  }
}
close $file
if {$failed} finish

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $def_file
set block [ord::get_db_block]

# Master kind and clock pin
proc master_kind {master} {
  global master_info
  set name [$master getName]
  if {[info exists master_info($name)]} { return $master_info($name) }
  set clock_pin ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} { set clock_pin [$mterm getName] }
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {__(fill|tapvpwrvgnd|decap|diode|conb)_} $name]} {
    set kind physical
  } elseif {[regexp {__s?dlclkp_} $name]} {
    set kind gate
  } elseif {$clock_pin ne ""} {
    set kind flop
  } elseif {[regexp {__(clk)?(buf|bufbuf|inv|invlp|dlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  set master_info($name) [list $kind $clock_pin]
}

# DEF escapes are dropped so that names match the table.
set layout_order {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set inst_of($name) $inst
  lappend layout_order $name
  lassign [master_kind [$inst getMaster]] kind_of($name) clock_pin_of($name)
}
set strays {}
set other_cell {}
foreach name $table_order {
  if {![info exists inst_of($name)]} {
    lappend strays $name
  } elseif {[[$inst_of($name) getMaster] getName] ne $cell_of($name)} {
    lappend other_cell "$name ($cell_of($name), layout [[$inst_of($name) getMaster] getName])"
  }
}
verdict [expr {[llength $strays] == 0}] "table instances in the layout" \
  "[expr {[llength $table_order] - [llength $strays]}] of [llength $table_order][expr {[llength $strays] ? ", not in $def_file: [lrange $strays 0 4]" : ""}]"
verdict [expr {[llength $other_cell] == 0}] "table cells" \
  "[expr {[llength $other_cell] ? "[llength $other_cell] instances of another cell in the layout: [lrange $other_cell 0 2]" : "each instance's cell is its layout master"}]"

# Layout instances missing from the table are only noted. Fill, tap and decap cells
# carry no power, and the sum check catches any power left out.
set missing [dict create]
set physical [dict create]
foreach name $layout_order {
  set master [[$inst_of($name) getMaster] getName]
  if {$kind_of($name) eq "physical"} { dict incr physical [regsub {^.*__([a-z]+).*$} $master {\1}] }
  if {![info exists power($name)]} { dict lappend missing [expr {$kind_of($name) eq "physical" ? "physical" : "power-bearing"}] $name }
}
set note "[llength $layout_order] layout instances, [expr {[llength $layout_order] - [llength [concat {*}[dict values $missing]]]}] in the table, physical cells [join [lmap {type count} $physical { list $type $count }] {, }]"
if {[dict size $missing] == 0} {
  verdict 1 "layout instances in the table" "$note, every one in the table"
} else {
  foreach {group names} $missing {
    puts "NOTE layout instances not in the table: [llength $names] $group [lrange $names 0 4]"
    lappend checks "NOTE layout instances not in the table: [llength $names] $group [lrange $names 0 4]"
  }
}
if {$failed} finish

# CLOCK NETWORKS
# A buffer or clock gate on a clock net counts as clock tree only when it reaches a
# register or macro clock pin.
proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}
proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend pins [list [string map {\\ {}} [[$iterm getInst] getName]] [[$iterm getMTerm] getName]] }
  }
  return $pins
}
proc is_clock_pin {name pin} {
  global kind_of clock_pin_of
  expr {($kind_of($name) eq "flop" && $pin eq $clock_pin_of($name)) || ($kind_of($name) eq "macro" && [regexp {^clk\d+$} $pin])}
}

set clocks {clk_smp clk_sys clk_ring}
set clock_data {}
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    verdict 0 "clock $clock" "no port or net in the layout"
    continue
  }
  set queue [list [$port getNet]]
  set order {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach load [load_pins $net] {
      lassign $load name pin
      if {[is_clock_pin $name $pin]} {
        if {[info exists pin_clock($name,$pin)]} { verdict 0 "clock $clock" "$name/$pin also on $pin_clock($name,$pin)" }
        set pin_clock($name,$pin) $clock
      } elseif {$kind_of($name) eq "buffer" || ($kind_of($name) eq "gate" && $pin eq "CLK")} {
        if {[info exists tree_clock($name)]} { verdict 0 "clock $clock" "$name also on $tree_clock($name)"; continue }
        set tree_clock($name) $clock
        lappend order $name
        lappend queue {*}[output_nets $inst_of($name)]
      } else {
        lappend clock_data "$name/$pin ($clock)"
      }
    }
  }
  # Prune from the leaves
  foreach name [lreverse $order] {
    set reaches 0
    foreach net [output_nets $inst_of($name)] {
      foreach load [load_pins $net] {
        lassign $load load_name pin
        if {[is_clock_pin $load_name $pin] || ([info exists in_tree($load_name)] && $tree_clock($load_name) eq $clock)} { set reaches 1 }
      }
    }
    if {$reaches} { set in_tree($name) 1 } else { unset tree_clock($name) }
  }
}

# KIND
# Spare cells are a kind of their own, whatever their master, since their clock and inputs
# are tied.
set kinds {macro flop "clock tree" "other logic" spare physical}
foreach name $layout_order {
  if {[string match spare_* $name]} {
    set kind($name) spare
    continue
  }
  switch -- $kind_of($name) {
    macro - flop - physical { set kind($name) $kind_of($name) }
    default { set kind($name) [expr {[info exists in_tree($name)] ? "clock tree" : "other logic"}] }
  }
}

# DOMAIN
# Other logic takes the clocks of the register, clock gate and macro pins in its fanout
# cone, and a cone with more than one clock is counted as several.
set bit {clk_smp 1 clk_sys 2 clk_ring 4 port 8}
proc pin_domain {name pin} {
  global pin_clock tree_clock clock_pin_of kind kind_of
  switch -- $kind($name) {
    flop {
      set clock_pin $clock_pin_of($name)
      return [expr {$pin ne $clock_pin && [info exists pin_clock($name,$clock_pin)] ? $pin_clock($name,$clock_pin) : ""}]
    }
    macro {
      if {[regexp {^[a-z]+(\d+)} $pin -> port] && [info exists pin_clock($name,clk$port)]} { return $pin_clock($name,clk$port) }
      return ""
    }
    "clock tree" { return [expr {$kind_of($name) eq "gate" && $pin ne "CLK" ? $tree_clock($name) : ""}] }
  }
  return ""
}
proc cone {name} {
  global cone_of bit kind
  if {[info exists cone_of($name)]} { return $cone_of($name) }
  set cone_of($name) 0
  set mask 0
  foreach net [output_nets $::inst_of($name)] {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} { set mask [expr {$mask | [dict get $bit port]}] }
    }
    foreach load [load_pins $net] {
      lassign $load load_name pin
      if {$kind($load_name) eq "other logic"} {
        set mask [expr {$mask | [cone $load_name]}]
      } elseif {[set domain [pin_domain $load_name $pin]] ne ""} {
        set mask [expr {$mask | [dict get $bit $domain]}]
      }
    }
  }
  set cone_of($name) $mask
}

set macro_label {}
foreach name $layout_order {
  if {$kind($name) ne "macro"} continue
  foreach pin {clk0 clk1} {
    set item "$pin on [expr {[info exists pin_clock($name,$pin)] ? $pin_clock($name,$pin) : "no clock"}]"
    if {$item ni $macro_label} { lappend macro_label $item }
  }
}
set macro_label "macros, [join $macro_label {, }]"
set no_clock 0
foreach name $layout_order {
  switch -- $kind($name) {
    macro { set domain($name) $macro_label }
    physical { set domain($name) none }
    spare { set domain($name) "none, spare cells" }
    "clock tree" { set domain($name) $tree_clock($name) }
    flop {
      set clock_pin $clock_pin_of($name)
      set domain($name) [expr {[info exists pin_clock($name,$clock_pin)] ? $pin_clock($name,$clock_pin) : "no clock"}]
      if {$domain($name) eq "no clock"} { incr no_clock }
    }
    default {
      set mask [cone $name]
      set clock_bits [expr {$mask & 7}]
      if {$clock_bits == 0} {
        set domain($name) [expr {$mask ? "ports only" : "no load"}]
      } elseif {$clock_bits & ($clock_bits - 1)} {
        set domain($name) several
      } else {
        set domain($name) [lindex $clocks [lsearch {1 2 4} $clock_bits]]
      }
    }
  }
}
verdict [expr {$no_clock == 0}] "register clocks" "[expr {$no_clock ? "$no_clock flops on no traced clock" : "every flop on one of [join $clocks {, }]"}], [llength $clock_data] clock loads on other pins[expr {[llength $clock_data] ? ": [lrange $clock_data 0 2]" : ""}]"

# UNIT
# A cell without a hierarchy prefix (synthesis, repair and hold cells) takes the unit of
# most of its loads, or else of most of its drivers.
proc prefix_unit {name} {
  if {![regexp {^([^.]+)\.} $name -> top]} { return "" }
  regsub {\[.*$} $top {} top
  if {[string match u_rst_* $top]} { return "u_rst_* (reset synchronizers)" }
  if {[string match u_gate_* $top]} { return "u_gate_* (clock gates)" }
  return $top
}
proc majority {units} {
  set count [dict create]
  foreach unit $units { if {$unit ne ""} { dict incr count $unit } }
  set best ""
  foreach unit [lsort [dict keys $count]] {
    if {$best eq "" || [dict get $count $unit] > [dict get $count $best]} { set best $unit }
  }
  return $best
}
proc forward_unit {name} {
  global forward_of kind inst_of
  if {[info exists forward_of($name)]} { return $forward_of($name) }
  set forward_of($name) ""
  set unit [prefix_unit $name]
  if {$unit eq "" && $kind($name) eq "clock tree"} { set unit "clock tree" }
  if {$unit eq ""} {
    set units {}
    foreach net [output_nets $inst_of($name)] {
      foreach load [load_pins $net] { lappend units [forward_unit [lindex $load 0]] }
    }
    set unit [majority $units]
  }
  set forward_of($name) $unit
}
proc unit {name} {
  global unit_of kind
  if {[info exists unit_of($name)]} { return $unit_of($name) }
  if {$kind($name) eq "spare"} { return [set unit_of($name) "spare cells"] }
  set unit_of($name) ""
  set unit [forward_unit $name]
  if {$unit ne ""} { return [set unit_of($name) $unit] }
  set units {}
  set signal 0
  foreach iterm [$::inst_of($name) getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set signal 1
    if {![$iterm isInputSignal]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} { lappend units [unit [string map {\\ {}} [[$driver getInst] getName]]] }
  }
  set unit [majority $units]
  if {$unit eq ""} { set unit [expr {$signal ? "top level" : "physical"}] }
  set unit_of($name) $unit
}

# SUMS
proc add {table key values} {
  global sums keys
  if {![info exists sums($table,$key)]} {
    set sums($table,$key) {0 0.0 0.0 0.0 0.0} ;# count, internal, switching, leakage, total W
    lappend keys($table) $key
  }
  set sums($table,$key) [lmap sum $sums($table,$key) value [list 1 {*}$values] { expr {$sum + $value} }]
}
foreach name $table_order {
  set values $power($name)
  add domain $domain($name) $values
  add unit [unit $name] $values
  add kind $kind($name) $values
  add cross "$domain($name)|$kind($name)" $values
  add total all $values
}
set instance_sum $sums(total,all)

# ALLOWANCE
set macros [dict create]
foreach name $table_order {
  if {$kind($name) eq "macro"} { dict incr macros $cell_of($name) }
}
set allowance 0.0
set allowance_label {}
dict for {master count} $macros {
  if {![dict exists $macro_mw $master]} {
    verdict 0 allowance "$limits_file has no \[power\] macro_mw.$master for $count macros"
    continue
  }
  set each [dict get $macro_mw $master]
  set allowance [expr {$allowance + $count * $each / 1000.0}]
  lappend allowance_label [format "%d x %.3f mW" $count $each]
}
set allowance_label "macro allowance ([join $allowance_label {, }])"
set grand_total [expr {[lindex $instance_sum 4] + $allowance}]

# SUM CHECK
set power_mw [expr {[dict exists $figures power_mw] ? [dict get $figures power_mw] : 0.0}]
set error_percent [expr {$power_mw > 0 ? 100.0 * ($grand_total * 1000.0 - $power_mw) / $power_mw : 100.0}]
verdict [expr {abs($error_percent) <= 0.1}] "sum" [format "instances %.3f mW + allowance %.3f mW = %.3f mW, report.json power_mw %.3f mW (%+.4f%%, limit 0.1%%)" \
  [expr {1000 * [lindex $instance_sum 4]}] [expr {1000 * $allowance}] [expr {1000 * $grand_total}] $power_mw $error_percent]

# TABLES
# Every row must start with text, because an empty first cell continues the row above.
set lines {}
proc say {line} {
  global lines
  puts $line
  lappend lines $line
}
proc table {caption rows} {
  set widths {}
  foreach row $rows {
    set index 0
    foreach cell $row {
      if {[llength $widths] <= $index} { lappend widths 0 }
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  say $caption
  say ""
  say $rule
  set first 1
  foreach row $rows {
    set cells {}
    foreach cell $row width $widths {
      if {[llength $cells] && [regexp {^[-+0-9.%]+$} $cell]} {
        lappend cells [format "%*s" $width $cell]
      } else {
        lappend cells [format "%-*s" $width $cell]
      }
    }
    say [string trimright [join $cells "  "]]
    if {$first} { say $rule; set first 0 }
  }
  say $rule
  say ""
}
proc mw {watts} { format %.3f [expr {1000.0 * $watts}] }
proc group_rows {table title order} {
  global sums allowance allowance_label instance_sum grand_total
  set rows [list [list $title cells "internal mW" "switching mW" "leakage mW" "total mW" share]]
  foreach key $order {
    if {![info exists sums($table,$key)]} continue
    lassign $sums($table,$key) count internal switching leakage total
    lappend rows [list $key $count [mw $internal] [mw $switching] [mw $leakage] [mw $total] [format %.1f%% [expr {100.0 * $total / $grand_total}]]]
  }
  lappend rows [list $allowance_label "" "" "" "" [mw $allowance] [format %.1f%% [expr {100.0 * $allowance / $grand_total}]]]
  lassign $instance_sum count internal switching leakage total
  lappend rows [list total $count [mw $internal] [mw $switching] [mw $leakage] [mw $grand_total] 100.0%]
}

set domains [concat $clocks [list $macro_label several "ports only" "no load" "no clock" none]]
# Largest unit first
set units [lmap pair [lsort -real -decreasing -index 0 [lmap key $keys(unit) { list [lindex $sums(unit,$key) 4] $key }]] { lindex $pair 1 }]

say "Power of each instance of the sign-off's power check by clock domain, unit and kind,"
say "with the limits' fixed allowance for each macro, in mW. Inputs read:"
say ""
foreach file $inputs {
  say "- ``$file`` (sha256 [string range [lindex [exec sha256sum $file] 0] 0 15])"
}
say ""
table "By clock domain:" [group_rows domain domain $domains]
table "By unit:" [group_rows unit unit $units]
table "By kind:" [group_rows kind kind $kinds]

# Cross tables
proc cell {table key field} {
  global sums allowance
  set extra [expr {(($table eq "kind" && $key eq "macro") || $table eq "total") && $field == 4 ? $allowance : 0.0}]
  if {![info exists sums($table,$key)]} { return . }
  set value [lindex $sums($table,$key) $field]
  if {$field == 0} { return $value }
  return [mw [expr {$value + $extra}]]
}
foreach {caption field} {"By clock domain and kind, total mW:" 4 "Instances by clock domain and kind:" 0} {
  set rows [list [concat domain $kinds total]]
  foreach row_domain $domains {
    if {![info exists sums(domain,$row_domain)]} continue
    lappend rows [concat [list $row_domain] [lmap column_kind $kinds { cell cross "$row_domain|$column_kind" $field }] [cell domain $row_domain $field]]
  }
  if {$field == 4} {
    lappend rows [concat [list $allowance_label] [lmap column_kind $kinds { if {$column_kind eq "macro"} { mw $allowance } else { list . } }] [mw $allowance]]
  }
  lappend rows [concat total [lmap column_kind $kinds { cell kind $column_kind $field }] [cell total all $field]]
  table $caption $rows
}

# The sign-off groups instances by different rules, so these rows are for comparison only.
proc kind_mw {args} {
  set total 0.0
  foreach kind $args { if {[info exists ::sums(kind,$kind)]} { set total [expr {$total + [lindex $::sums(kind,$kind) 4]}] } }
  expr {1000.0 * $total}
}
set rows [list {"report.json figure" "report.json mW" "this breakdown mW" "from"}]
foreach {figure mine from} [list \
  power_mw [expr {1000.0 * $grand_total}] "all instances and the allowance" \
  internal_power_mw [expr {1000.0 * [lindex $instance_sum 1]}] "internal, all instances" \
  switching_power_mw [expr {1000.0 * [lindex $instance_sum 2]}] "switching, all instances" \
  leakage_power_mw [expr {1000.0 * [lindex $instance_sum 3]}] "leakage, all instances" \
  macro_power_mw [expr {[kind_mw macro] + 1000.0 * $allowance}] "macro and the allowance" \
  sequential_power_mw [kind_mw flop] flop \
  clock_power_mw [kind_mw "clock tree"] "clock tree" \
  combinational_power_mw [kind_mw "other logic" physical] "other logic and physical"] {
  if {![dict exists $figures $figure]} continue
  lappend rows [list $figure [format %.3f [dict get $figures $figure]] [format %.3f $mine] $from]
}
table "Against report.json's figures:" $rows

say "Checks:"
say ""
foreach line $checks { say "- $line" }

if {!$failed} {
  file mkdir [file dirname $rst_file]
  set file [open $rst_file w]
  puts $file [join $lines \n]
  close $file
  puts "wrote $rst_file"
}
finish
