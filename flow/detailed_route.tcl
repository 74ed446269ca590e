# Detailed routing of the globally routed database
source [file dirname [info script]]/corners.tcl
set out $build/route
read_corners $build/route/global.odb
set block [ord::get_db_block]

# Every net stays within its global route, which keeps signals on met1 to
# met4. The router is given met5 for all nets, because its own idea of a
# clock net differs from the global router's, and it stops at any guide
# outside its range.
set_routing_layers -signal met1-met5 -clock met4-met5
detailed_route -output_drc $out/drc.rpt -verbose 1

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
