# Timing, slew and antenna repair on the routed database, with extracted parasitics
source [file dirname [info script]]/corners.tcl
set out $build/eco
file mkdir $out
read_corners $build/route/detailed.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_corner_timing
set_dont_use $dont_use
set_placement_padding -masters $tie_cell -left 1 -right 1
set_routing_layers -signal [join $signal_layers -] -clock met4-met5

# Every instance's place and master, to find the nets that repair touches
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}

# Cells that repair left alone are locked while new and resized ones are
# legalised, so that the clock tree and most nets keep their routing
proc place_touched {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Wires of the nets of new, moved or resized cells go, so that they are
# routed again from their new guides
proc destroy_touched_wires {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: routing of $destroyed nets removed"
}

foreach corner {slow fast} {
  read_spef -corner $corner $out/routed_$corner.spef
}
report_corners $out/before.rpt

# Repair on extracted parasitics
set before [snapshot]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -max_utilization $utilization_max_pct
repair_timing -setup -max_utilization $utilization_max_pct
repair_hold
place_touched $before
destroy_touched_wires $before
global_route -end_incremental -congestion_report_file $out/congestion.rpt
global_connect

# Routing again, then antennas until none is left or three rounds are spent
set_routing_layers -signal met1-met5 -clock met4-met5
detailed_route -output_drc $out/drc.rpt -verbose 1
for {set round 1} {$round <= 3} {incr round} {
  set antenna_nets [check_antennas -report_file $out/antenna_$round.rpt]
  puts "eco: antenna round $round, $antenna_nets nets over the ratio"
  if {$antenna_nets == 0} {
    break
  }
  set before [snapshot]
  repair_antennas $diode_cell -iterations 5 -ratio_margin 30
  destroy_touched_wires $before
  global_connect
  detailed_route -output_drc $out/drc.rpt -verbose 1
}
check_supplies

set violations 0
if {[file exists $out/drc.rpt]} {
  set report [open $out/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "eco: $violations routing violations"
write_db $out/eco.odb

# Timing of the repaired layout, after the database is written
define_process_corner -ext_model_index 0 X
foreach corner {slow fast} {
  extract_parasitics -ext_model_file [dict get $rc_rules $corner]
  write_spef $out/eco_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco_$corner.spef
}
report_corners $out/eco.rpt
if {$violations > 0} {
  error "eco: detailed route left $violations violations, listed in $out/drc.rpt"
}
