# expect: flops are not scan flops
# One scan flop put back to a plain flop with the same connections
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]]} {
    set plain [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dfxtp_1] plain_flop]
    foreach pin {CLK D Q} {
      [$plain findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    $plain setLocation [lindex $location 0] [lindex $location 1]
    $plain setPlacementStatus PLACED
    odb::dbInst_destroy $inst
    break
  }
}
