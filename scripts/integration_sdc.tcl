# Each exception must come with its reason in a comment line above it.
namespace eval integration_sdc {
  variable exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay
    set_clock_groups set_disable_timing}
  variable delay_options {-clock -reference_pin}
}

# COMMAND SPLITTING
proc integration_sdc::items {text} {
  set items {}
  set pending ""
  foreach line [split $text \n] {
    if {$pending eq ""} {
      if {[string trim $line] eq ""} { lappend items blank ""; continue }
      if {[string index [string trimleft $line] 0] eq "#"} { lappend items comment [string trim $line]; continue }
    }
    append pending $line \n
    if {[info complete $pending] && ![regexp {\\\n$} $pending]} {
      lappend items command [string trim $pending]
      set pending ""
    }
  }
  if {$pending ne ""} { error "unfinished command at the end: [string range $pending 0 80]" }
  return $items
}

# Words as Tcl sees them, each kept as written.
proc integration_sdc::words {command} {
  set words {}
  set word ""
  set depth 0
  set quoted 0
  set escaped 0
  foreach char [split [string map [list \\\n " "] $command] ""] {
    if {$escaped} { append word $char; set escaped 0; continue }
    if {$char eq "\\"} { append word $char; set escaped 1; continue }
    if {!$depth && !$quoted && [string is space $char]} {
      if {$word ne ""} { lappend words $word; set word "" }
      continue
    }
    switch -- $char {
      "\{" - "\[" { incr depth }
      "\}" - "\]" { incr depth -1 }
      "\"" { if {!$depth} { set quoted [expr {!$quoted}] } }
    }
    append word $char
  }
  if {$word ne ""} { lappend words $word }
  return $words
}

# CLOCK ARRIVAL AT A REFERENCE PIN
# Early and late arrival of the clock's rising edge at the pin, in ns, from report_arrival,
# which every timer that runs the SDC has.
proc integration_sdc::arrival {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at [get_full_name $pin] at $corner"
  }
  list $early $late
}

# TRANSLATION
# Every command of the project SDC runs on the loaded design first, so that variables,
# procs and reference pins hold what the flow sees. The text written is the command with
# each budget against a register's clock arrival (at_mean_arrival) made a plain number
# from the clock port, and each variable replaced by the text it was set from.
proc integration_sdc::translate {items} {
  variable state
  variable exceptions
  set out {}
  set last blank
  foreach {kind text} $items {
    switch -- $kind {
      blank { lappend out ""; set last blank; continue }
      comment { lappend out $text; set last comment; continue }
    }
    set words [words $text]
    set name [lindex $words 0]
    if {$name in $exceptions && $last ne "comment"} {
      error "exception without a reason: $text"
    }
    switch -- $name {
      source {
        # Procs only; the file is not written out.
        uplevel #0 $text
      }
      set {
        if {[llength $words] != 3} { error "unsupported set: $text" }
        lassign $words - variable value
        uplevel #0 $text
        if {[regexp {^\[at_mean_arrival\s+(\S+)\]$} $value -> clock]} {
          lappend out {*}[reference $variable $clock]
        } else {
          dict set state(text) $variable $value
        }
      }
      if {
        if {[llength $words] != 3} { error "only a plain if is supported: $text" }
        set condition [string range [lindex $words 1] 1 end-1]
        if {[uplevel #0 [list expr $condition]]} {
          lappend out {*}[translate [items [string range [lindex $words 2] 1 end-1]]]
        }
      }
      default {
        uplevel #0 $text
        lappend out {*}[resolve $words]
      }
    }
    set last command
  }
  return $out
}

# A budget against a register's clock arrival, noted once for its clock. An input budget
# moves with the launching edge, late for setup and early for hold; an output budget with
# the capturing edge, early for setup and late for hold.
proc integration_sdc::reference {variable clock} {
  variable state
  set words [uplevel #0 [list set $variable]]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} { error "at_mean_arrival $clock gave no reference pin: is the clock tree built and propagated?" }
  set pin [lindex $words $at+1]
  lassign [arrival $pin $clock $state(setup_corner)] setup_early setup_late
  lassign [arrival $pin $clock $state(hold_corner)] hold_early hold_late
  dict set state(references) $variable [dict create clock $clock \
    input_max $setup_late input_min $hold_early output_max $setup_early output_min $hold_late]
  list "# $clock budgets count from its arrival at [get_full_name $pin]:" \
    [format "# %.3f to %.3f ns at %s, %.3f to %.3f ns at %s." \
      $setup_early $setup_late $state(setup_corner) $hold_early $hold_late $state(hold_corner)]
}

# Variables outside braces are replaced by the text they were set from. Names in braces
# keep their dollar signs, as register names from synthesis have them.
proc integration_sdc::substitute {word} {
  variable state
  set result ""
  set depth 0
  set length [string length $word]
  for {set index 0} {$index < $length} {incr index} {
    set char [string index $word $index]
    if {$char eq "\\"} { append result [string range $word $index $index+1]; incr index; continue }
    if {$char eq "\{"} { incr depth }
    if {$char eq "\}"} { incr depth -1 }
    if {$char eq "\$" && !$depth && [regexp -start $index {\A\$(\w+)} $word match variable]} {
      if {![dict exists $state(text) $variable]} { error "variable $variable has no text to stand in: $word" }
      append result [dict get $state(text) $variable]
      incr index [expr {[string length $match] - 1}]
      continue
    }
    append result $char
  }
  return $result
}

# One command, or a -max and a -min command where a reference budget had neither.
proc integration_sdc::resolve {words} {
  variable state
  variable delay_options
  set reference ""
  set plain {}
  foreach word $words {
    if {[regexp {^\{\*\}\$(\w+)$} $word -> variable] && [dict exists $state(references) $variable]} {
      set reference [dict get $state(references) $variable]
      lappend plain -clock [dict get $reference clock]
      continue
    }
    lappend plain [substitute $word]
  }
  if {$reference eq ""} { return [list [join $plain]] }

  set command [lindex $plain 0]
  if {$command ni {set_input_delay set_output_delay}} { error "reference budget on $command: [join $words]" }
  if {"-clock_fall" in $plain} { error "reference budget on a falling edge: [join $words]" }
  set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
  set value_index -1
  for {set index 1} {$index < [llength $plain]} {incr index} {
    set word [lindex $plain $index]
    if {$word in $delay_options} { incr index; continue }
    if {[string is double -strict $word]} { set value_index $index; break }
  }
  if {$value_index < 0} { error "no delay value in [join $words]" }
  set sides {}
  foreach side {max min} { if {"-$side" in $plain} { lappend sides $side } }
  if {![llength $sides]} { set sides {max min} }

  set lines {}
  foreach side $sides {
    set value [lindex $plain $value_index]
    set arrival [dict get $reference ${direction}_$side]
    set value [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    set line [lreplace $plain $value_index $value_index [format %.3f $value]]
    if {"-$side" ni $line} { set line [linsert $line $value_index -$side] }
    lappend lines [join $line]
  }
  return $lines
}

# OUTPUT
# source_sdc is replayed on the loaded design and the result written to output. The
# max budgets take the reference arrival at setup_corner, the min budgets at hold_corner.
proc write_integration_sdc {source_sdc output setup_corner hold_corner design_note} {
  variable integration_sdc::state
  array set integration_sdc::state [list setup_corner $setup_corner hold_corner $hold_corner \
    text {} references {}]
  set file [open $source_sdc]
  set text [read $file]
  close $file
  set lines {}
  foreach line [integration_sdc::translate [integration_sdc::items $text]] {
    if {$line eq "" && ([llength $lines] == 0 || [lindex $lines end] eq "")} continue
    lappend lines $line
  }
  if {[lindex $lines end] eq ""} { set lines [lrange $lines 0 end-1] }

  set generator scripts/integration_sdc.tcl
  set file [open $output w]
  puts $file "# Generated by $generator from $source_sdc"
  puts $file "# and $design_note."
  puts $file "# Do not edit: change the project SDC and generate it again."
  puts $file "# Port budgets are plain numbers from the clock edge at its port. Where the project"
  puts $file "# SDC counts a budget from a register's clock arrival, max delays take that arrival"
  puts $file "# at $setup_corner and min delays at $hold_corner. Output budgets are then a little"
  puts $file "# tighter than the project's, since the clock path that a launching register shares"
  puts $file "# with the reference register is no longer credited."
  puts $file ""
  puts $file [join $lines \n]
  close $file
  puts "generated $output with $generator from $source_sdc"
}
