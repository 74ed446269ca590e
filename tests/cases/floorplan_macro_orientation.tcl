# expect: in MX, planned R0
# An angle macro turned as if it stood in the south row
foreach inst [$block getInsts] {
  if {[string match *u_sram_angle_1/* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
  }
}
