# script: scripts/clock_report.tcl
# expect: insertion delay
# Three delay cells in series between the clk_core pin and its tree
set delay [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_2]
set net [[$block findBTerm clk_core] getNet]
set location [[lindex [$net getITerms] 0] getInst]
for {set stage 0} {$stage < 3} {incr stage} {
  set loads [$net getITerms]
  set cell [odb::dbInst_create $block $delay clock_delay_$stage]
  set output [odb::dbNet_create $block clock_delay_$stage]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $output
  $cell setLocation {*}[$location getLocation]
  $cell setPlacementStatus PLACED
}
