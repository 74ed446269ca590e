# script: scripts/check_trunks.tcl
# expect: at single width
# A 50 um met5 run on the clk_cfg pin net at the layer's default width
set net [[$block findBTerm clk_cfg] getNet]
set pin [[$block findBTerm clk_cfg] getBBox]
set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set encoder [odb::dbWireEncoder]
if {[$net getWire] eq "NULL"} {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append [$net getWire]
}
$encoder newPath [[ord::get_db_tech] findLayer met5] ROUTED
$encoder addPoint [expr {$x - 50000}] [expr {[$pin yMin] - 100000}]
$encoder addPoint $x [expr {[$pin yMin] - 100000}]
$encoder end
