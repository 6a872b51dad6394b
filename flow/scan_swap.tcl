# SCAN SWAP
# Every flop takes its scan twin of the same drive (dfrtp_1 to sdfrtp_1, edfxtp_1 to
# sedfxtp_1). The twin has more pins, so it is a new instance that takes over the name,
# place and nets of the old one. SCD and SCE stay open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} [$master getName] -> kind drive]} continue
  set scan_master [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
  if {$scan_master eq "NULL"} {
    error "no scan twin for [$master getName] ([$inst getName])"
  }

  set name [$inst getName]
  set twin [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    [$twin findITerm [[$iterm getMTerm] getName]] connect $net
  }
  if {[$inst isPlaced]} {
    set location [$inst getLocation]
    $twin setLocation [lindex $location 0] [lindex $location 1]
    $twin setOrient [$inst getOrient]
    $twin setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}
puts "scan swap: $swapped flops"
