# expect: its inverter is fed by sky130_fd_sc_hd__sdfxtp_4, not by a buf_12 or buf_16
# One address inverter fed straight from its register: the buffer is taken out
foreach inst [$block getInsts] {
  if {[string match *u_sram_range_0/macro [$inst getName]]} {
    foreach other [[[$inst findITerm {addr0[3]}] getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set inverter [$other getInst]
        set sharp [[$inverter findITerm A] getNet]
        foreach source [$sharp getITerms] {
          if {[$source isOutputSignal]} {
            set buffer [$source getInst]
          }
        }
        set input [[$buffer findITerm A] getNet]
        $sharp setDoNotTouch 0
        $input setDoNotTouch 0
        [$inverter findITerm A] disconnect
        [$inverter findITerm A] connect $input
        odb::dbInst_destroy $buffer
      }
    }
  }
}
