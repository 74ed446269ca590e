# script: scripts/check_signal_layers.tcl
# expect: has a wire on met5
# A 40 um met5 run added to the routed net of the m_axis_tvalid port
set net [[$block findBTerm m_axis_tvalid] getNet]
set pin [[$block findBTerm m_axis_tvalid] getBBox]
set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set y [expr {[$pin yMin] - 100000}]
set encoder [odb::dbWireEncoder]
if {[$net getWire] eq "NULL"} {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append [$net getWire]
}
$encoder newPath [[ord::get_db_tech] findLayer met5] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y - 40000}]
$encoder end
