# expect: without reaching scan_out[0]
# Chain 0 stitched through one flop only, whose output then goes elsewhere
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]]} {
    [$inst findITerm SCD] connect [[$block findBTerm {scan_in[0]}] getNet]
    break
  }
}
