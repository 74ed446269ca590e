# script: scripts/check_trunks.tcl
# expect: guide on met3
# A 100 um met3 guide on the clk_core pin net, far from any of its pins, judged on the guides
set ::env(CHECK_GUIDES) 1
set net [[$block findBTerm clk_core] getNet]
set pin [[$block findBTerm clk_core] getBBox]
set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set y [expr {[$pin yMin] - 300000}]
set box [odb::Rect]
$box init [expr {$x - 100000}] $y $x [expr {$y + 6900}]
set met3 [[ord::get_db_tech] findLayer met3]
odb::dbGuide_create $net $met3 $met3 $box 0
