# CELL PADDING
# Some cells break npc.2 beside certain neighbours (conb_1 beside o21ai_0 or and3_1,
# and2_0 right of o21ai_0), so they keep empty sites beside them in every legalization.
foreach {master sites} $padded_masters {
  set_placement_padding -masters $master -left [lindex $sites 0] -right [lindex $sites 1]
}
