# expect: enabled by scan_en
# One scan flop whose scan enable was left open
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]]} {
    [$inst findITerm SCE] disconnect
    break
  }
}
