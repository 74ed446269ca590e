# expect: its inverter is
# One address inverter moved 100 um away from its pin
foreach inst [$block getInsts] {
  if {[string match *u_sram_range_0/macro [$inst getName]]} {
    foreach other [[[$inst findITerm {addr0[3]}] getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set inverter [$other getInst]
        set location [$inverter getLocation]
        $inverter setPlacementStatus PLACED
        $inverter setLocation [expr {[lindex $location 0] + 100000}] [lindex $location 1]
      }
    }
  }
}
