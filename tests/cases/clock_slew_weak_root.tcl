# script: scripts/clock_slew.tcl
# expect: over 0.40 ns
# The cell that the clk_core pin drives, and the cells that it drives in
# turn, weakened to the smallest clock buffer
set weak [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
set buffer [[lindex [[[$block findBTerm clk_core] getNet] getITerms] 0] getInst]
foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    [$iterm getInst] swapMaster $weak
  }
}
$buffer swapMaster $weak
