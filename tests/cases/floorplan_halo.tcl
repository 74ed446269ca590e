# expect: rows within a macro halo
# A row laid along the corridor face of a north macro, inside its halo
foreach inst [$block getInsts] {
  if {[string match *u_sram_angle_0/macro [$inst getName]]} {
    set face [$inst getBBox]
  }
}
set site [[lindex [$block getRows] 0] getSite]
odb::dbRow_create $block halo_row $site [$face xMin] [expr {[$face yMin] - 2720}] R0 HORIZONTAL 100 460
