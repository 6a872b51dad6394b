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
