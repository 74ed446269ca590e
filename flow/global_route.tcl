# Global routing: signals on met1 to met4, clock trunks on met4 and met5
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/signal_layers.tcl
set out $build/route
file mkdir $out
read_corners $build/cts/cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_corner_timing
set_dont_use $dont_use
set_placement_padding -masters $tie_cell -left 1 -right 1

# The kit's SRAM view has no antenna values, so a net into the macro could
# break the antenna rule in the GDS while every check here passes. The macro
# takes the gate areas of the run-time copy of its LEF.
set macro [[ord::get_db] findMaster $macro_cell]
set lef [open $build/views/sram.lef]
set pin {}
set antenna_pins 0
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
    set mterm [$macro findMTerm $pin]
    if {![$mterm hasDefaultAntennaModel]} {
      $mterm createDefaultAntennaModel
    }
    [$mterm getDefaultAntennaModel] addGateAreaEntry $area
    incr antenna_pins
  }
}
close $lef
puts "$macro_cell: antenna gate area on $antenna_pins pins"

# Repair may have cut a trunk net, so the rule is assigned again
assign_trunk_rule

# Layers. Nets that drive no register clock pin (the trunks) take the clock
# range. Lower layers keep part of their capacity back, because detailed
# routing of a full tile took twice as long without it.
set_routing_layers -signal [join $signal_layers -] -clock met4-met5
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
hold_trunks
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -verbose

# Repair on the routed estimates. Slew, load and setup keep a margin, since
# the nets that the incremental router takes again come back somewhat longer.
set slew_margin_pct 20
set setup_margin_ns 0.1

# A wire buffer that repair drops over a macro can lie more than the
# legaliser's default reach (500 sites, 100 rows) from a free site, since the
# trunk cells are locked (DPL-0036 on a spread placement)
set legalise_displacement {2000 400}
estimate_parasitics -global_routing
report_corners $out/global_route_before_repair.rpt
global_route -start_incremental
repair_design -max_utilization $utilization_max_pct -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
repair_timing -setup -setup_margin $setup_margin_ns -max_utilization $utilization_max_pct
repair_hold
detailed_placement -max_displacement $legalise_displacement
check_placement
assign_trunk_rule
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt

# Antennas, macro pins included. Routing a trunk again with its non-default
# rule can stop the router's maze step (GRT-0183, heap underflow), and the
# trunk stage routes the trunks and repairs their antennas itself, so they go
# through this repair without the rule.
proc repair_antennas_without_trunk_rule {} {
  foreach net [trunk_nets] {
    $net setNonDefaultRule NULL
  }
  repair_antennas $::diode_cell -iterations 5 -ratio_margin 30
  assign_trunk_rule
}
repair_antennas_without_trunk_rule

# The incremental router takes every net with a moved or resized cell again,
# and antenna repair adds diodes and jumpers, so some nets come back longer
# than repair saw them. A second round repairs them on fresh estimates.
estimate_parasitics -global_routing
report_corners $out/global_route_after_antennas.rpt
global_route -start_incremental
repair_design -max_utilization $utilization_max_pct -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
repair_timing -setup -setup_margin $setup_margin_ns -max_utilization $utilization_max_pct
repair_hold
detailed_placement -max_displacement $legalise_displacement
check_placement
assign_trunk_rule
global_route -end_incremental -congestion_report_file $out/congestion_final.rpt
repair_antennas_without_trunk_rule

# Signals on met1 to met4. With the clock range above, the router takes met5
# as every net's top layer (GRT-0021), and on the gated design it guided 158
# signal nets and 244 leaf clock nets onto met5. Every net is therefore
# routed globally again on the signal layers alone, and the trunks take back
# their guides of the routes above, on met4 and met5, along which the trunk
# stage routes them before any other net.
set trunk_guides [save_guides [trunk_nets]]
set strays [llength [stray_guide_nets]]
set_signal_layers
global_route -congestion_iterations 50 -congestion_report_file $out/congestion_signals.rpt -verbose
restore_guides $trunk_guides
assign_trunk_rule
puts "global route: $strays nets other than trunks were guided above met4, routed globally again on met1 to met4"
if {[llength [stray_guide_nets]] > 0} {
  error "global route: [llength [stray_guide_nets]] nets other than trunks still guided above met4"
}
check_antennas -report_file $out/antenna.rpt
global_connect
check_supplies

estimate_parasitics -global_routing
report_corners $out/global_route.rpt
write_db $out/global.odb
