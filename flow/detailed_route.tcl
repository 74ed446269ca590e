# Detailed routing of every net but the clock trunks, which keep their wires
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/trunk_hold.tcl
source [file dirname [info script]]/signal_layers.tcl
set out $build/route
read_corners $build/trunks/trunks.odb
set block [ord::get_db_block]

# Signals are routed on met1 to met4 and the trunks keep their met4 and met5
# wires. A net other than a trunk that the global route guided above met4
# is routed globally again on the signal layers first. The trunks are held
# as special wiring, with met4 and met5 kept clear to their rule's spacing,
# and pin access comes from the trunk stage, which found it before any trunk
# was routed.
set_signal_layers
if {[clear_stray_guides "detailed route"] > 0} {
  global_route -congestion_iterations 50 -verbose
  if {[clear_stray_guides "detailed route"] > 0} {
    error "detailed route: nets other than trunks still guided above met4 after a second global route"
  }
}
set held [hold_special [trunk_nets]]
set keepouts [spacing_keepouts $held]
detailed_route -no_pin_access -output_drc $out/drc.rpt -verbose 1
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}
release_special $held

set violations 0
if {[file exists $out/drc.rpt]} {
  set report [open $out/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "detailed route: $violations violations"
check_antennas -report_file $out/antenna_routed.rpt

# Violations left here go to the repair stage, which routes again
write_db $out/detailed.odb
