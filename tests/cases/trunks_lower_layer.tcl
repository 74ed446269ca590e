# script: scripts/check_trunks.tcl
# expect: beyond pin access
# A 100 um met2 jog on the clk_core pin net, far from any of its pins
set net [[$block findBTerm clk_core] getNet]
set pin [[$block findBTerm clk_core] getBBox]
set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set encoder [odb::dbWireEncoder]
if {[$net getWire] eq "NULL"} {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append [$net getWire]
}
$encoder newPath [[ord::get_db_tech] findLayer met2] ROUTED
$encoder addPoint $x [expr {[$pin yMin] - 200000}]
$encoder addPoint $x [expr {[$pin yMin] - 300000}]
$encoder end
