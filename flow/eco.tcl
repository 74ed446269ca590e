# Timing, slew and antenna repair on the routed database, with extracted parasitics
#
# On the closure run's database, the first detailed route of the repair left
# six met1 shorts, each where a routed met1 wire ran along the track of a new
# cell's input pin. Three more routes of the nets named in them, in the same
# session, left the same six shorts; one route of the same nets in a fresh
# session, from the written database, cleared them. The router evidently
# keeps state between its calls in a session. Each step therefore runs in a
# session of its own: this script starts one OpenROAD process for every step,
# and every step reads and writes a database.
#   baseline  the router's own check of the routed database
#   repair    slew, load, setup and hold repair in func and in shift, and
#             antenna repair on the routed wires, legalised and globally routed
#   route     detailed routing of the nets without wires; the nets named in a
#             marker left then lose their wires and are globally routed again
#   extract   parasitics of a routed round at both corners, in a session that
#             never writes the database, since extraction drops the router's
#             patches from the wires it reads
#   rework    antenna, transition and load repair of what the round's routes
#             still miss, legalised and globally routed
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/trunk_hold.tcl
source [file dirname [info script]]/signal_layers.tcl
set out $build/eco
file mkdir $out
set eco_script [info script]

# Detailed routing iterations of a pass. Markers between a rerouted net and
# a kept one took 5 to 10 minutes an iteration without clearing.
set drt_iterations 12

# Routing rounds at most. Each round routes what the rework of the round
# before changed, and the rework after the last round only reads what is
# left, since nothing would route a change made there. What it reads is
# printed, and the sign-off command's antenna and electrical checks fail on it.
set eco_rounds 8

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
# sources go, so that the next route takes those nets again. Clock trunks
# keep theirs, since only the trunk stage routes them on met4 and met5.
proc clear_marker_nets {report least} {
  set block [ord::get_db_block]
  set nets [dict create]
  set trunks [lmap net [trunk_nets] {$net getName}]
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
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && [$net getName] ni $trunks} {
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
# repair's, and neither are markers within a held trunk alone: its wires
# come unchanged from the trunk stage, and the router flags met4 spacing
# inside a double-width trunk once it is read back (seven such markers on
# the first routed layout with held trunks). Every other marker is.
# A marker between held trunks and the supply straps is none of the router's
# to mend, since it may move neither, and routing it again left no guide
# (DRT-0626). Such markers are printed and left to sign-off's DRC.
proc new_markers {report} {
  set found {}
  set held [concat [lmap net [trunk_nets] {$net getName}] $::power_net $::ground_net]
  foreach marker [read_markers $report] {
    if {[dict exists $::baseline_markers [lrange $marker 0 2]]} {
      continue
    }
    set other 0
    set supply 0
    foreach source [lindex $marker 3] {
      set name [string range $source 4 end]
      if {![string match net:* $source] || $name ni $held} {
        incr other
      } elseif {$name eq $::power_net || $name eq $::ground_net} {
        incr supply
      }
    }
    if {$other > 0} {
      lappend found $marker
    } elseif {$supply > 0} {
      puts "eco: marker between a held trunk and a supply strap, left to sign-off's DRC: $marker"
    }
  }
  return $found
}

# Wires of the changed nets and of the kept nets in conflict with them go,
# and the nets without wires are routed globally. The detailed router
# reroutes every net that has a guide and keeps the wires of the others, so
# the guides of the nets that keep their wires are removed after global
# routing. With every guide in place it routed the whole block afresh (54,000
# violations after its first pass, an hour at this size).
proc unroute_touched {before round} {
  global out
  set block [ord::get_db_block]
  set start [clock seconds]
  set destroyed 0
  set trunks [lmap net [trunk_nets] {$net getName}]
  foreach name [changed_nets $before] {
    if {$name in $trunks} {
      error "eco: repair changed the pins of clock trunk $name, which only the trunk stage routes"
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  set_signal_layers
  set conflicts [clear_conflicts $out/conflicts_$round.rpt]
  puts "eco: round $round, routing of $destroyed changed nets and $conflicts nets in conflict removed in [elapsed $start]"
  route_globally $round
}

proc marker_count {report} {
  return [llength [new_markers $report]]
}

# Global routing of the nets without wires. The router takes the wires of the
# others as blockages and ignores layer adjustments then, and it stops early
# rather than clear every overflow, which took 13 to 20 minutes here. It may
# lift the trunk rule from a congested net (GRT-0273), so every rule is put
# back. A net guided above the signal layers is routed globally once more,
# and the stage stops if one still is.
proc route_globally {round} {
  global out
  set block [ord::get_db_block]
  set start [clock seconds]
  set rules {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend rules $net [$net getNonDefaultRule]
    }
  }
  set_signal_layers
  for {set attempt 1} {1} {incr attempt} {
    global_route -congestion_iterations 5 -allow_congestion \
      -congestion_report_file $out/congestion_$round.rpt -verbose
    foreach {net rule} $rules {
      $net setNonDefaultRule $rule
    }
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        $net clearGuides
      }
    }
    if {[clear_stray_guides "eco: round $round"] == 0} {
      break
    }
    if {$attempt == 2} {
      error "eco: round $round, nets other than trunks still guided above met4 after a second global route"
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
    } elseif {[llength [$net getGuides]] > 0} {
      incr unrouted
    }
  }
  puts "eco: round $round, global route in [elapsed $start], $unrouted nets to route"
  return $unrouted
}

# Detailed routing of the nets that have guides, those without wires. Pin
# access is found before the trunks are held as special nets: the router's
# own pin access wrote its points back onto the held trunks' pins and
# crashed (dbITerm::setAccessPoint).
proc route_detailed {round pass} {
  global out drt_iterations
  set start [clock seconds]
  set_signal_layers
  file delete -force $out/drc.rpt
  detailed_route -no_pin_access -output_drc $out/drc.rpt -verbose 1 -droute_end_iter $drt_iterations
  file copy -force $out/drc.rpt $out/drc_${round}_$pass.rpt
  puts "eco: round $round, pass $pass, detailed route in [elapsed $start],\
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

# Pins over their transition or load limit, from the timer's report
proc electrical_misses {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  return [regexp -all {\(VIOLATED\)} [read_file $report]]
}

# A driver whose transition repair_design leaves over its limit gets a buffer
# beside it that takes the whole net. On the first layout with signals held to
# met1 to met4, repair_design reported a nand4_4 that drives 215 um of wire to
# one buf_2 (0.88 ns against 0.75 ns at the slow corner) as repaired in three
# rounds and changed nothing.
proc buffer_slow_drivers {round report} {
  electrical_misses $report
  set block [ord::get_db_block]
  set count 0
  set section ""
  foreach line [split [read_file $report] \n] {
    if {[regexp {^max (slew|capacitance)} $line -> section]} {
      continue
    }
    if {$section ne "slew" || ![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance $inst_name for the transition miss at $inst_name/$pin_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    lassign [$inst getLocation] x y
    set units [$block getDbUnitsPerMicron]
    incr count
    set name slew_buffer_${round}_$count
    insert_buffer -buffer_cell $::slew_buffer_cell -net [$net getName] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name $name -net_name slew_net_${round}_$count
    puts "eco: round $round, buffer $name beside $inst_name/$pin_name, which repair left over its transition limit"
  }
  return $count
}
set slew_buffer_cell sky130_fd_sc_hd__buf_4

# Markers of the router's check of the routed database, for new_markers. A
# marker between a clock trunk and another net is not counted with them: the
# full route holds the trunks, and on the first layout with held trunks it
# left two met1 spacing markers of that kind, so the other net is routed
# again here.
proc read_baseline {} {
  set ::baseline_markers [dict create]
  set trunks [lmap net [trunk_nets] {$net getName}]
  foreach marker [read_markers $::out/baseline.rpt] {
    set trunk 0
    set other 0
    foreach source [lindex $marker 3] {
      if {![string match net:* $source]} {
        continue
      }
      if {[string range $source 4 end] in $trunks} {
        incr trunk
      } else {
        incr other
      }
    }
    if {$trunk == 0 || $other == 0} {
      dict set ::baseline_markers [lrange $marker 0 2] 1
    }
  }
}

# A step in a session of its own. Returns 1 when it writes a database with
# nets left to route.
proc run_step {step args} {
  set ::env(ECO_STEP) $step
  set ::env(ECO_ARGS) $args
  file delete -force $::out/step.result
  exec openroad -exit -no_init $::eco_script < /dev/null >@ stdout 2>@ stderr
  set result [string trim [read_file $::out/step.result]]
  return $result
}

proc read_file {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_result {value} {
  set file [open $::out/step.result w]
  puts $file $value
  close $file
}

proc open_step {path} {
  read_corners $path
  set ::clock_tree_built 1
  read_corner_timing
  set_dont_use $::dont_use
  set_placement_padding -masters $::tie_cell -left 1 -right 1
  read_baseline
}

if {![info exists ::env(ECO_STEP)]} {
  # Driver. Routing rounds: one after the repair, and up to eco_rounds - 1
  # more for antennas and transitions of rerouted nets. A round's detailed
  # route runs again, at most three more times, on the nets named in markers
  # that it left.
  set start [clock seconds]
  run_step baseline
  set database $out/round_1.odb
  run_step repair $database
  for {set round 1} {1} {incr round} {
    set routed $out/routed_$round.odb
    for {set pass 1} {$pass <= 4} {incr pass} {
      set markers [run_step route $database $routed $round $pass]
      if {$markers == 0} {
        break
      }
      set database $out/round_${round}_$pass.odb
      file rename -force $routed $database
    }
    set database $routed
    set next_round [expr {$round + 1}]
    set next $out/round_$next_round.odb
    run_step extract $database $next_round
    set misses [run_step rework $database $next $next_round]
    if {$misses == 0 || $round == $eco_rounds} {
      break
    }
    set database $next
  }
  puts "eco: $misses antenna nets and transition or load pins left after round $round"
  file copy -force $database $out/eco.odb
  puts "eco: done in [elapsed $start]"
  exit 0
}

set step $::env(ECO_STEP)
set step_args $::env(ECO_ARGS)
switch $step {
  baseline {
    # The router's own check of the routed database before any change
    read_db $build/route/detailed.odb
    set_signal_layers
    drt::check_drc -output_file $out/baseline.rpt
    puts "eco: [llength [read_markers $out/baseline.rpt]] markers of the router's check on the routed database"
    write_result 0
  }
  repair {
    lassign $step_args database
    open_step $build/route/detailed.odb
    foreach corner {slow fast} {
      read_spef -corner $corner $out/routed_$corner.spef
    }
    set before [snapshot]
    set start [clock seconds]

    # Antennas on the routed wires
    set_signal_layers
    repair_antennas $diode_cell -iterations 1 -ratio_margin 30

    # Nets that repair makes have no parasitics in the SPEF. Without
    # placement estimates beneath it, repair sized them by wire-load models:
    # on the closure run, ten wire buffers went in at the smallest sizes and
    # drove their routed wires at up to 1.81 ns. The estimates stand for the
    # new nets, the SPEF for every other. The estimates come after antenna
    # repair: made ahead of it, with diodes later removed, they stopped the
    # estimator (EST-0104).
    estimate_parasitics -placement
    foreach corner {slow fast} {
      read_spef -corner $corner $out/routed_$corner.spef
    }

    # Slew, capacitance, setup and functional hold
    repair_design -slew_margin 10 -cap_margin 10 -max_utilization $utilization_max_pct
    repair_timing -setup -max_utilization $utilization_max_pct
    repair_hold

    # Hold in scan shift. Functional timing waives hold on the reset inputs,
    # and shift times them into the synchronisers' first stages, so hold is
    # repaired once more with the shift constraints. They stay in force for
    # the rest of the session, since an input delay with a reference pin
    # can't be removed.
    unset_path_exceptions -hold -from [get_ports {rst_core_n rst_cfg_n}]
    read_sdc $::env(SHIFT_SDC_FILE)
    puts "eco: shift hold before repair [worst_hold]"
    repair_timing -hold -hold_margin $hold_margin_ns -max_utilization $utilization_max_pct
    pad_hold $hold_margin_ns
    puts "eco: shift hold after repair [worst_hold]"
    puts "eco: repair in [elapsed $start]"

    place_touched $before
    unroute_touched $before 1
    write_db $database
    write_result 1
  }
  route {
    lassign $step_args database routed round pass
    read_db $database
    read_baseline
    set_signal_layers
    pin_access
    set held [hold_special [trunk_nets]]
    set keepouts [spacing_keepouts $held]
    route_detailed $round $pass
    foreach obstruction $keepouts {
      odb::dbObstruction_destroy $obstruction
    }

    # With pin access found in this session the router wrote a wire onto
    # every held trunk, over the trunk's own shapes (on the clock port net,
    # the same 9 shapes). That wire is dropped before the held one goes
    # back, and the held one is compared shape by shape.
    foreach {net wire shapes} $held {
      if {[$net getWire] ne "NULL"} {
        set added [wire_shapes [$net getWire]]
        puts [format "eco: round %d, pass %d, the router's wire of %d shapes on held trunk %s dropped, %.2f %.2f to %.2f %.2f" \
          $round $pass [llength $added] [$net getName] \
          [um [tcl::mathfunc::min {*}[lmap shape $added {lindex $shape 2}]]] \
          [um [tcl::mathfunc::min {*}[lmap shape $added {lindex $shape 3}]]] \
          [um [tcl::mathfunc::max {*}[lmap shape $added {lindex $shape 4}]]] \
          [um [tcl::mathfunc::max {*}[lmap shape $added {lindex $shape 5}]]]]
        odb::dbWire_destroy [$net getWire]
      }
    }
    release_special $held
    set markers [marker_count $out/drc.rpt]
    if {$markers > 0 && $pass < 4} {
      # The nets named in the markers are routed again in a fresh session
      set cleared [clear_marker_nets $out/drc.rpt 1]
      puts "eco: round $round, pass $pass, $markers markers, routing of $cleared nets removed"
      if {$cleared == 0} {
        error "eco: $markers markers on nets that the router may not route again, listed in $out/drc.rpt"
      }
      route_globally $round
    }
    global_connect
    write_db $routed
    write_result $markers
    if {$markers > 0 && $pass == 4} {
      error "eco: detailed route left $markers violations, listed in $out/drc.rpt"
    }
  }
  extract {
    lassign $step_args database round
    read_corners $database
    define_process_corner -ext_model_index 0 X
    foreach corner {slow fast} {
      extract_parasitics -ext_model_file [dict get $rc_rules $corner]
      write_spef $out/round_${round}_$corner.spef
    }
    write_result 0
  }
  rework {
    # Nets that the round routed again can come back longer than repair saw
    # them: on the closure run a two-pin net of 840 um to an SRAM wrapper
    # went from 0.62 to 0.82 ns. They are repaired on the round's parasitics,
    # with antennas, until a round leaves nothing.
    lassign $step_args database next round
    open_step $database
    set before [snapshot]
    set antenna_nets [check_antennas -report_file $out/antenna_$round.rpt]
    puts "eco: round $round, $antenna_nets nets over the antenna ratio"
    if {$antenna_nets > 0 && $round <= $eco_rounds} {
      set_signal_layers
      repair_antennas $diode_cell -iterations 1 -ratio_margin 30
    }
    estimate_parasitics -placement
    foreach corner {slow fast} {
      read_spef -corner $corner $out/round_${round}_$corner.spef
    }
    set electrical [electrical_misses $out/electrical_$round.rpt]
    puts "eco: round $round, $electrical transition and load pins over their limits"
    if {$electrical > 0 && $round <= $eco_rounds} {
      repair_design -slew_margin 10 -cap_margin 10 -max_utilization $utilization_max_pct
      buffer_slow_drivers $round $out/electrical_${round}_after.rpt
    }
    if {$antenna_nets + $electrical > 0 && $round <= $eco_rounds} {
      place_touched $before
      unroute_touched $before $round
      write_db $next
    }
    check_supplies
    write_result [expr {$antenna_nets + $electrical}]
  }
  default {
    error "eco: unknown step $step"
  }
}
