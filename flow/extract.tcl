source flow/settings.tcl
set_thread_count $threads
read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $::env(EXTRACT_DEF)

# VIA RESISTANCE
# The platform's technology LEF has none, so the cut layers take theirs from the kit's
# nominal technology LEF, as the sign-off extraction does.
set file [open $kit_tech_lef]
set layer ""
set cut 0
while {[gets $file line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "cut resistance $layer $ohms ohm"
  }
}
close $file

# EXTRACTION
# One corner a run, with the kit's rules for its RC corner.
set corner $::env(EXTRACT_CORNER)
set rc [dict get [concat $corners $typical_corner] $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules.$rc.calibre
write_spef $::env(EXTRACT_SPEF)
