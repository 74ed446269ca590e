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
foreach corner {slow fast} {
  read_spef -corner $corner $out/routed_$corner.spef
}

# Detailed routing iterations of a pass. Markers between a rerouted net and
# a kept one took 5 to 10 minutes an iteration without clearing.
set drt_iterations 12

proc elapsed {start} {
  return "[expr {[clock seconds] - $start}] s"
}

# Place, master and pin connections of every instance, to find what repair touches
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [signature $inst]
  }
  return $cells
}

proc signature {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $pins]
}

proc kept_place {before inst} {
  set name [$inst getName]
  return [expr {[dict exists $before $name]
    && [lrange [dict get $before $name] 0 3] eq [lrange [signature $inst] 0 3]}]
}

# Cells that repair left in place with their master are locked while new and
# resized ones are legalised, so that the clock tree and most nets keep their
# routing
proc place_touched {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [kept_place $before $inst]} {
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

# Pins of every net, each with its cell's place, orientation and master
proc net_pins {cells} {
  set nets [dict create]
  dict for {name cell} $cells {
    lassign $cell x y orient master pins
    foreach {pin net} $pins {
      dict lappend nets $net [list $name $pin $x $y $orient $master]
    }
  }
  return $nets
}

# Nets that gained or lost a pin, or whose cells moved or changed master.
# The other nets of a touched cell keep their wires, such as the clock and
# scan nets of a register that only got a hold buffer on its data input.
proc changed_nets {before} {
  set old [net_pins $before]
  set changed {}
  dict for {name pins} [net_pins [snapshot]] {
    if {![dict exists $old $name] || [lsort [dict get $old $name]] ne [lsort $pins]} {
      lappend changed $name
    }
  }
  return $changed
}

# Kept wires that short with a cell that was placed or resized over them,
# mostly with the met1 pins of xor2_2, nor3_4 and sdfxtp_2. The detailed
# router never moves a net without guides, so such a short stays to the last
# iteration. The router's own check finds them, and these nets are routed
# again with the others.
proc clear_conflicts {report} {
  drt::check_drc -output_file $report
  return [clear_marker_nets $report 2]
}

# The wires of every net named in a marker with at least the given number of
# sources go, so that the next route takes those nets again
proc clear_marker_nets {report least} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach marker [new_markers $report] {
    set names [lindex $marker 3]
    if {[llength $names] < $least} {
      continue
    }
    foreach source $names {
      if {![string match net:* $source]} {
        continue
      }
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  return [dict size $nets]
}

# Markers of a router report as {type layer box sources}
proc read_markers {report} {
  set markers {}
  if {![file exists $report]} {
    return $markers
  }
  set file [open $report]
  set text [read $file]
  close $file
  foreach block [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    set type [string trim [lindex [split $block \n] 0]]
    set sources {}
    regexp -line {srcs: (.*)$} $block -> sources
    if {![regexp -line {bbox = (.*) on Layer (\S+)} $block -> box layer]} {
      error "eco: unreadable marker in $report: $block"
    }
    lappend markers [list $type $layer $box [split [string trim $sources] " "]]
  }
  return $markers
}

# Markers that the router's own check already finds on the routed database
# before any repair, which the routing stage reported clean, are not the
# repair's. Every other marker is.
proc new_markers {report} {
  set found {}
  foreach marker [read_markers $report] {
    if {![dict exists $::baseline_markers [lrange $marker 0 2]]} {
      lappend found $marker
    }
  }
  return $found
}

# Routing again of the changed nets. The detailed router reroutes every net
# that has a guide and keeps the wires of the others, so the guides of the
# nets that keep their wires are removed after global routing. With every
# guide in place it routed the whole block afresh (54,000 violations after its
# first pass, an hour at this size).
proc route_touched {before round} {
  global out signal_layers
  set block [ord::get_db_block]
  set start [clock seconds]

  set destroyed 0
  foreach name [changed_nets $before] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  set_routing_layers -signal met1-met5 -clock met4-met5
  set conflicts [clear_conflicts $out/conflicts_$round.rpt]
  puts "eco: round $round, routing of $destroyed changed nets and $conflicts nets in conflict removed in [elapsed $start]"
  route_unwired $round 1

  # A few markers can stay in one spot for many iterations, between a
  # rerouted net and a kept one that the router does not move. The router
  # stops after a bounded number of iterations, and every net named in a
  # marker left then is routed again, kept ones included.
  for {set pass 2} {$pass <= 4 && [marker_count $out/drc.rpt] > 0} {incr pass} {
    set cleared [clear_marker_nets $out/drc.rpt 1]
    puts "eco: round $round, pass $pass, [marker_count $out/drc.rpt] markers, routing of $cleared nets removed"
    route_unwired $round $pass
  }
}

proc marker_count {report} {
  return [llength [new_markers $report]]
}

# Global and detailed routing of the nets without wires
proc route_unwired {round pass} {
  global out signal_layers drt_iterations
  set block [ord::get_db_block]

  # Global routing of the nets without wires. The router takes the wires of
  # the others as blockages and ignores layer adjustments then, and it stops
  # early rather than clear every overflow, which took 13 to 20 minutes here.
  # It may lift the trunk rule from a congested net (GRT-0273), so every rule
  # is put back.
  set start [clock seconds]
  set rules {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend rules $net [$net getNonDefaultRule]
    }
  }
  set_routing_layers -signal [join $signal_layers -] -clock met4-met5
  global_route -congestion_iterations 5 -allow_congestion \
    -congestion_report_file $out/congestion_$round.rpt -verbose
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }

  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
    } elseif {[llength [$net getGuides]] > 0} {
      incr rerouted
    }
  }
  puts "eco: round $round, global route in [elapsed $start], $rerouted nets to route"

  set start [clock seconds]
  set_routing_layers -signal met1-met5 -clock met4-met5
  file delete -force $out/drc.rpt
  detailed_route -output_drc $out/drc.rpt -verbose 1 -droute_end_iter $drt_iterations
  file copy -force $out/drc.rpt $out/drc_${round}_$pass.rpt
  puts "eco: round $round, pass $pass, detailed route of $rerouted nets in [elapsed $start],\
    [marker_count $out/drc.rpt] markers"
}

proc worst_hold {} {
  set slacks {}
  foreach corner {slow fast} {
    lappend slacks $corner [format %.3f [sta::worst_slack -corner $corner -min]]
  }
  return $slacks
}

# A delay cell at each endpoint that hold repair left short (RSZ-0064).
# Timing repair does not buffer the reset input into its synchroniser.
proc pad_hold {margin} {
  set count 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[string first / [get_full_name $pin]] >= 0} {
        dict set pins [get_full_name $pin] $pin
      }
    }
    if {[dict size $pins] == 0} {
      break
    }
    dict for {name pin} $pins {
      incr count
      insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -load_pins $pin \
        -buffer_name hold_pad_$count -net_name hold_pad_net_$count
      puts "eco: delay cell hold_pad_$count before $name"
    }
  }
}

# The router's own check of the routed database before any change
set_routing_layers -signal met1-met5 -clock met4-met5
drt::check_drc -output_file $out/baseline.rpt
set baseline_markers [dict create]
foreach marker [read_markers $out/baseline.rpt] {
  dict set baseline_markers [lrange $marker 0 2] 1
}
puts "eco: [dict size $baseline_markers] markers of the router's check on the routed database"

set before [snapshot]
set start [clock seconds]

# Antennas on the routed wires
set_routing_layers -signal [join $signal_layers -] -clock met4-met5
repair_antennas $diode_cell -iterations 1 -ratio_margin 30

# Slew, capacitance, setup and functional hold
repair_design -slew_margin 10 -cap_margin 10 -max_utilization $utilization_max_pct
repair_timing -setup -max_utilization $utilization_max_pct
repair_hold

# Hold in scan shift. Functional timing waives hold on the reset inputs, and
# shift times them into the synchronisers' first stages, so hold is repaired
# once more with the shift constraints. They stay in force for the rest of the
# session, since an input delay with a reference pin can't be removed.
unset_path_exceptions -hold -from [get_ports {rst_core_n rst_cfg_n}]
read_sdc $::env(SHIFT_SDC_FILE)
puts "eco: shift hold before repair [worst_hold]"
repair_timing -hold -hold_margin $hold_margin_ns -max_utilization $utilization_max_pct
pad_hold $hold_margin_ns
puts "eco: shift hold after repair [worst_hold]"
puts "eco: repair in [elapsed $start]"

place_touched $before
route_touched $before 1
global_connect

# Antennas of the rerouted nets, three rounds at most
for {set round 2} {$round <= 4} {incr round} {
  set antenna_nets [check_antennas -report_file $out/antenna_$round.rpt]
  puts "eco: $antenna_nets nets over the antenna ratio"
  if {$antenna_nets == 0} {
    break
  }
  set before [snapshot]
  repair_antennas $diode_cell -iterations 1 -ratio_margin 30
  place_touched $before
  route_touched $before $round
  global_connect
}
if {$antenna_nets > 0} {
  set antenna_nets [check_antennas -report_file $out/antenna.rpt]
  puts "eco: $antenna_nets nets over the antenna ratio after the last round"
}
check_supplies

set violations [marker_count $out/drc.rpt]
set kept [expr {[llength [read_markers $out/drc.rpt]] - $violations}]
puts "eco: $violations routing violations, and $kept of the routed database's own markers"
write_db $out/eco.odb
if {$violations > 0} {
  error "eco: detailed route left $violations violations, listed in $out/drc.rpt"
}
