# expect: not flush with the south core edge
# A range macro lifted 5 um off the south core edge
foreach inst [$block getInsts] {
  if {[string match *u_sram_range_2/* [$inst getName]]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [lindex $location 0] [expr {[lindex $location 1] + 5000}]
    $inst setPlacementStatus FIRM
  }
}
