# A speed grade takes every pin shape of the release floorplan (pin_reference), so that
# the chip can take either grade in the same slot.
if {[info exists pin_reference]} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set file [open $pin_reference]
  set text [read $file]
  close $file
  regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> pins
  set units [[ord::get_db_block] getDefUnits]
  regexp {\nUNITS DISTANCE MICRONS ([0-9]+) ;} $text -> reference_units
  if {$reference_units != $units} { error "$pin_reference has $reference_units units a micron, not $units" }
  set placed 0
  foreach entry [regexp -all -inline {\- [^;]+;} $pins] {
    if {![regexp {^- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} \
      $entry -> name layer x1 y1 x2 y2 status x y]} {
      error "pin entry not understood in $pin_reference: $entry"
    }
    set bterm [$block findBTerm [string map {\\ ""} $name]]
    if {$bterm eq "NULL"} continue
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus PLACED
    incr placed
  }
  set unplaced [llength [lmap bterm [$block getBTerms] { if {[llength [$bterm getBPins]]} continue; set bterm }]]
  if {$unplaced} { error "$unplaced ports have no pin in $pin_reference" }
  puts "pins: $placed taken from $pin_reference"
  return
}

# PIN SIDES
set die [[ord::get_db_block] getDieArea]
set centre_y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]

foreach {side patterns} $pin_sides {
  set names {}
  foreach port [get_ports $patterns] {
    set name [get_full_name $port]
    if {![dict exists $centred_pins $name]} {
      lappend names $name
    }
  }
  set_io_pin_constraint -pin_names $names -region $side:*
}

# The clock pins of the west and east edges sit on the centre line, where the trunks start.
foreach {name side} $centred_pins {
  set_io_pin_constraint -pin_names $name -region "$side:[expr {$centre_y - 5}]-[expr {$centre_y + 5}]"
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 20 -min_distance 4 -min_distance_in_tracks
