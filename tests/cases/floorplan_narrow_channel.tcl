# expect: channel west of pair 1
# Pair 1 moved 10 um west, which narrows its channel below 60 um
foreach inst [$block getInsts] {
  if {[regexp {u_sram_(angle|range)_1/} [$inst getName]]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[lindex $location 0] - 10000}] [lindex $location 1]
    $inst setPlacementStatus FIRM
  }
}
