# Detailed placement and the placed design's checks
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
set out $build/place
read_stage $build/place/stitched.odb
set block [ord::get_db_block]
read_timing
check_constraints
set_dont_use $dont_use

# A tie cell beside some cells breaks a well spacing rule, so it keeps a site free on each side
set_placement_padding -masters $tie_cell -left 1 -right 1

# Global placement held the read data capture gates at their macro pins.
# Repair may size them up, so from here on they are legalised like the rest.
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach iterm [$macro getITerms] {
    if {![string match dout0* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
        [$sink getInst] setPlacementStatus PLACED
      }
    }
  }
}

# Slew, load and fanout repair before legalising
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Every cell's rails are now on the grid
check_supplies
check_power_grid -net $power_net -error_file $out/$power_net.rpt
check_power_grid -net $ground_net -error_file $out/$ground_net.rpt

estimate_parasitics -placement
report_placement $out/detailed.rpt

write_db $out/detailed.odb
write_def $out/detailed.def
