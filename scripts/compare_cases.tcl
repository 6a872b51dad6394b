lassign $argv committed copy
set passed 0
set failed 0
proc verdict {ok item detail} {
  global passed failed
  if {$ok} { incr passed } else { incr failed }
  puts [format "%s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  return $lines
}

proc read_bytes {path} {
  set file [open $path rb]
  set bytes [read $file]
  close $file
  return $bytes
}

set names [lsort [lmap path [glob -nocomplain -directory $committed *.hex] { file tail $path }]]
if {![llength $names] || ![file isdirectory $copy]} {
  puts "FAIL no cases to compare in $committed and $copy"
  puts "0 passed, 1 failed"
  exit 1
}

# COMMITTED CASES
foreach name $names {
  set path [file join $copy $name]
  if {![file readable $path]} {
    verdict 0 $name "missing from $copy"
    continue
  }
  if {[string match *.meta.hex $name]} {
    set old [read_lines [file join $committed $name]]
    set new [read_lines $path]
    set same [expr {[llength $new] == [llength $old] + 1 && [lrange $new 0 end-1] eq $old}]
    verdict $same $name [format "%d lines, %d committed, the last one ERASED_SLOTS (%s)" \
      [llength $new] [llength $old] [lindex $new end]]
  } else {
    set same [expr {[read_bytes $path] eq [read_bytes [file join $committed $name]]}]
    verdict $same $name [expr {$same ? "equal" : "differs from the committed file"}]
  }
}

# CASES OF THE COPY ALONE
foreach path [lsort [glob -nocomplain -directory $copy *.hex]] {
  if {[file tail $path] ni $names} {
    puts [format "%-29s %s" "NOTE [file tail $path]" "release 1.1's own case, with no committed file to compare"]
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
