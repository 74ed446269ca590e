# expect: s_axis_tdata[0] is not on the west edge
# An input stream pin moved to the east edge
set bterm [$block findBTerm {s_axis_tdata[0]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set die_ux [[$block getDieArea] xMax]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {$die_ux - $width}] [$box yMin] $die_ux [expr {[$box yMin] + $height}]
$bpin setPlacementStatus PLACED
