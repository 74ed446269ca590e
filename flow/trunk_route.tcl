# Clock trunks routed alone on met4 and met5, ahead of every other net
#
# The detailed router takes guides as a preference, and with every net routed
# together it ran trunk spans on met3 outside their guides (345 wires on the
# release layout). Here the trunks are routed first, with met1 to met3
# blocked over the die except for a hole at each trunk pin, and the full route
# then holds their wires. Each step runs in an OpenROAD session of its own,
# since the router keeps state between calls in a session.
#   access   pin access of every cell, before any trunk is routed
#   route    the trunk nets without wires: all of them in the first session,
#            then groups of those that ran through another net's hole
#   antenna  diodes at the trunk sinks over the antenna ratio
#   guides   the global route's guides back on every other net
#   extract  parasitics of the routed trunks
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/trunk_hold.tcl
set out $build/trunks
file mkdir $out
set trunk_script [info script]

# Holes reach this far beyond a pin, which leaves room for a via stack and
# for a met3 step out from under a met4 strap. Nets of one group keep this
# far from each other's holes.
set hole_margin 2.5
set group_margin 30.0
set lower_layers {met1 met2 met3}
set antenna_rounds 3
set antenna_margin 0.7
set access_pad {0.49 0.43}
set route_sessions 20

proc elapsed {start} {
  return "[expr {[clock seconds] - $start}] s"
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

proc run_step {step args} {
  set ::env(TRUNK_STEP) $step
  set ::env(TRUNK_ARGS) $args
  file delete -force $::out/step.result
  exec openroad -exit -no_init $::trunk_script < /dev/null >@ stdout 2>@ stderr
  return [string trim [read_file $::out/step.result]]
}

# Markers of a router report as {type layer box sources}
proc read_markers {report} {
  set markers {}
  if {![file exists $report]} {
    return $markers
  }
  foreach block [lrange [split [string map {"violation type:" \x01} [read_file $report]] \x01] 1 end] {
    set type [string trim [lindex [split $block \n] 0]]
    set sources {}
    regexp -line {srcs: (.*)$} $block -> sources
    if {![regexp -line {bbox = (.*) on Layer (\S+)} $block -> box layer]} {
      error "trunks: unreadable marker in $report: $block"
    }
    lappend markers [list $type $layer $box [lsearch -all -inline -not [split [string trim $sources] " "] {}]]
  }
  return $markers
}

proc net_pins {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  return $boxes
}

# The box around a net's pins, grown by a margin, as {xMin yMin xMax yMax}
proc pins_box {net margin} {
  set boxes [net_pins $net]
  set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]]
}

# Strap shapes of a layer as {xMin yMin xMax yMax}
proc straps {layer_name} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}

# A hole around each pin. Where a met4 strap runs over the pin, the hole
# reaches past the strap's nearer edge, so that the trunk can step on met3 to
# a free met4 track. Reaching past both edges joined the holes of two sinks
# on either side of a strap, and the router linked them on met1.
proc pin_holes {nets} {
  set boxes {}
  foreach net $nets {
    lappend boxes {*}[net_pins $net]
  }
  return [pin_holes_of $boxes]
}

proc pin_holes_of {boxes} {
  set margin [dbu $::hole_margin]
  set holes {}
  foreach box $boxes {
    set x1 [expr {[$box xMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    foreach strap $::met4_straps {
      lassign $strap sx1 sy1 sx2 sy2
      if {$sx1 < [$box xMax] && $sx2 > [$box xMin] && $sy1 <= [$box yMin] && $sy2 >= [$box yMax]} {
        if {[$box xMin] - $sx1 < $sx2 - [$box xMax]} {
          set x1 [expr {min($x1, $sx1 - $margin)}]
        } else {
          set x2 [expr {max($x2, $sx2 + $margin)}]
        }
      }
    }
    lappend holes [list $x1 [expr {[$box yMin] - $margin}] $x2 [expr {[$box yMax] + $margin}]]
  }
  return $holes
}

# Met1 kept free over the access points of other nets' pins inside the
# holes, the met1 pad of the li1 via and 0.1 um around it, so that no trunk
# covers a pin that its own net must still reach. A trunk's met1 0.155 um
# from the pad on the SCE pin of its own clock gate left a met1 spacing
# marker there to the end of the full route. Blocking whole pins with
# 0.2 um around them shorted with the trunks' own pads beside them. An
# access point is kept relative to its instance's lower left corner.
proc pin_keepouts {holes} {
  set bin [dbu 20.0]
  lassign [lmap size $::access_pad {dbu [expr {$size / 2.0}]}] pad_x pad_y
  set bins [dict create]
  foreach hole $holes {
    lassign $hole x1 y1 x2 y2
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
        dict lappend bins $bx,$by $hole
      }
    }
  }
  set trunks [trunk_nets]
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer met1]
  set obstructions {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || $net in $trunks} {
        continue
      }
      set pin [$iterm getBBox]
      set key [expr {([$pin xMin] + [$pin xMax]) / 2 / $bin}],[expr {([$pin yMin] + [$pin yMax]) / 2 / $bin}]
      if {![dict exists $bins $key]} {
        continue
      }
      foreach hole [dict get $bins $key] {
        lassign $hole x1 y1 x2 y2
        if {[$pin xMin] < $x2 && [$pin xMax] > $x1 && [$pin yMin] < $y2 && [$pin yMax] > $y1} {
          lassign [$inst getLocation] origin_x origin_y
          foreach point [$iterm getPrefAccessPoints] {
            lassign [$point getPoint] x y
            set x [expr {$origin_x + $x}]
            set y [expr {$origin_y + $y}]
            lappend obstructions [odb::dbObstruction_create $block $layer [expr {$x - $pad_x}] \
              [expr {$y - $pad_y}] [expr {$x + $pad_x}] [expr {$y + $pad_y}]]
          }
          break
        }
      }
    }
  }
  puts "trunks: met1 kept free at [llength $obstructions] access points of other nets in the holes"
  return $obstructions
}

# The die less the holes, as rectangles: horizontal slabs between hole
# edges, each cut where holes cross it
proc blocked_rectangles {holes} {
  set die [[ord::get_db_block] getDieArea]
  set bin [dbu 20.0]
  set ys [list [$die yMin] [$die yMax]]
  set bins [dict create]
  foreach hole $holes {
    lassign $hole x1 y1 x2 y2
    lappend ys [expr {max([$die yMin], $y1)}] [expr {min([$die yMax], $y2)}]
    for {set index [expr {$y1 / $bin}]} {$index <= $y2 / $bin} {incr index} {
      dict lappend bins $index $hole
    }
  }
  set ys [lsort -integer -unique $ys]
  set rectangles {}
  foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
    set spans {}
    if {[dict exists $bins [expr {$y1 / $bin}]]} {
      foreach hole [dict get $bins [expr {$y1 / $bin}]] {
        lassign $hole hx1 hy1 hx2 hy2
        if {$hy1 < $y2 && $hy2 > $y1} {
          lappend spans [list $hx1 $hx2]
        }
      }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span hx1 hx2
      if {$hx1 > $x} {
        lappend rectangles [list $x $y1 $hx1 $y2]
      }
      set x [expr {max($x, $hx2)}]
    }
    if {$x < [$die xMax]} {
      lappend rectangles [list $x $y1 [$die xMax] $y2]
    }
  }
  return $rectangles
}

proc block_lower_layers {holes} {
  set block [ord::get_db_block]
  set obstructions {}
  set rectangles [blocked_rectangles $holes]
  foreach layer_name $::lower_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    foreach rectangle $rectangles {
      lappend obstructions [odb::dbObstruction_create $block $layer {*}$rectangle]
    }
  }
  puts "trunks: met1 to met3 blocked by [llength $rectangles] rectangles a layer, [llength $holes] pin holes"
  return $obstructions
}

# Lower-layer wires of a net beyond one routing tile of its own pins, which
# the trunk check fails, as layer and box
proc stray_wires {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set distance [dbu $::routing_tile]
  set pins [net_pins $net]
  set stray {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni $::lower_layers} {
        continue
      }
      set box [$shape getBox]
      set near 0
      foreach pin $pins {
        if {[$box xMin] >= [$pin xMin] - $distance && [$box xMax] <= [$pin xMax] + $distance
            && [$box yMin] >= [$pin yMin] - $distance && [$box yMax] <= [$pin yMax] + $distance} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend stray [format "%s %.2f %.2f %.2f %.2f" [[$shape getTechLayer] getName] [um [$box xMin]] \
          [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  return $stray
}

proc net_box {net margin} {
  set boxes [net_pins $net]
  set x1 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set x2 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
  set y2 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Nets in a group must not reach another member's holes: two nets conflict
# when a hole of one lies in the other's pin box with a margin. The first
# group takes every net that conflicts with none before it, and so on.
proc trunk_groups {nets} {
  set margin [dbu $::group_margin]
  set boxes [dict create]
  set holes [dict create]
  foreach net $nets {
    dict set boxes $net [net_box $net $margin]
    dict set holes $net [pin_holes [list $net]]
  }
  set groups {}
  foreach net [lsort -command {apply {{a b} {expr {[llength [net_pins $b]] - [llength [net_pins $a]]}}}} $nets] {
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set conflict 0
      foreach member [lindex $groups $index] {
        foreach {first second} [list $net $member $member $net] {
          foreach hole [dict get $holes $second] {
            if {[overlaps $hole [dict get $boxes $first]]} {
              set conflict 1
              break
            }
          }
          if {$conflict} {
            break
          }
        }
        if {$conflict} {
          break
        }
      }
      if {!$conflict} {
        lset groups $index [concat [lindex $groups $index] [list $net]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $net]
    }
  }
  return $groups
}

# Pins whose partial or cumulative ratio on some layer passes the given share
# of the rule, from a verbose antenna report, as net, pin and share
proc antenna_pins {report share} {
  set found [dict create]
  set net {}
  set pin {}
  set ratio {}
  foreach line [split [read_file $report] \n] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*(Partial|Cumulative) area ratio:\s+([0-9.]+)} $line -> kind ratio]} {
      continue
    }
    if {[regexp {^\s*Required ratio:\s+([0-9.]+)} $line -> required]} {
      if {$ratio eq "" || $pin eq ""} {
        error "trunks: unreadable antenna report $report at: $line"
      }
      if {$required > 0 && $ratio / $required > $share} {
        set key [list $net $pin]
        if {![dict exists $found $key] || [dict get $found $key] < $ratio / $required} {
          dict set found $key [expr {$ratio / $required}]
        }
      }
      set ratio {}
    }
  }
  set pins {}
  dict for {key value} $found {
    lappend pins {*}$key $value
  }
  return $pins
}

proc open_step {path} {
  read_db $path
  set_placement_padding -masters $::tie_cell -left 1 -right 1
  set_routing_layers -signal met1-met5 -clock met4-met5
  set ::met4_straps [straps met4]
}

proc unrouted_trunks {} {
  return [lmap net [trunk_nets] {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]
}

if {![info exists ::env(TRUNK_STEP)]} {
  # The first session routes every trunk at once. Each later one routes a
  # group of the nets that ran through another net's hole, until every trunk
  # stays on met4 and met5 beyond its own holes. Antenna rounds follow.
  set start [clock seconds]
  set database $out/access.odb
  run_step access $database
  set session 0
  for {set antenna 0} {1} {incr antenna} {
    set scope all
    while {1} {
      set routed $out/trunks_[incr session].odb
      set left [run_step route $database $routed $scope]
      set database $routed
      set scope group
      if {$left == 0} {
        break
      }
      if {$session == $route_sessions} {
        error "trunks: $left trunk nets still without wires on met4 and met5 after $session sessions"
      }
    }
    set next $out/antenna_[expr {$antenna + 1}].odb
    set repaired [run_step antenna $database $next]
    if {$repaired == 0} {
      break
    }
    if {$antenna == $antenna_rounds} {
      error "trunks: $repaired trunk nets over the antenna ratio after $antenna rounds"
    }
    set database $next
  }
  run_step guides $database $out/trunks.odb
  run_step extract $out/trunks.odb
  puts "trunks: done in [elapsed $start]"
  exit 0
}

set step $::env(TRUNK_STEP)
set step_args $::env(TRUNK_ARGS)
switch $step {
  access {
    # Pin access of every cell, kept in the database for the later routes,
    # and the global route's guides, which the trunk rounds take off the
    # other nets
    lassign $step_args database
    file delete -force $out/together.txt $out/marker_history.txt $out/stray_kept.txt
    open_step $build/route/global.odb
    write_guides $out/global.guide
    pin_access
    write_db $database
    write_result 0
  }
  route {
    # Trunk nets without wires: all of them, or the first group. The router
    # keeps state between calls in a session, so a session routes once.
    lassign $step_args database routed scope
    open_step $database
    set block [ord::get_db_block]
    set nets [unrouted_trunks]
    set groups [trunk_groups $nets]
    set group [expr {$scope eq "all" ? $nets : [lindex $groups 0]}]
    if {[file exists $out/together.txt]} {
      set group [lmap name [split [string trim [read_file $out/together.txt]] \n] {$block findNet $name}]
      file delete $out/together.txt
    }
    puts "trunks: [llength $nets] nets without wires in [llength $groups] groups, [llength $group] routed now"
    set start [clock seconds]
    foreach net [$block getNets] {
      $net clearGuides
    }
    read_guides $out/global.guide
    foreach net [$block getNets] {
      if {$net ni $group} {
        $net clearGuides
      }
    }

    # Holes at the pins of the nets to route only. The trunks routed before
    # are held as special wiring (flow/trunk_hold.tcl), which the blockages
    # may cover.
    set routed_nets [lmap net [trunk_nets] {expr {[$net getWire] ne "NULL" ? $net : [continue]}}]
    set holes [pin_holes $group]
    set obstructions [concat [block_lower_layers $holes] [pin_keepouts $holes]]
    set held [hold_special $routed_nets]
    file delete -force $out/drc.rpt
    detailed_route -no_pin_access -output_drc $out/drc.rpt -verbose 1
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    release_special $held

    # Markers on the routed nets or the blockages stop the stage. The
    # router's check also flags met4 spacing within some held trunks that it
    # routed clean in an earlier session; those are listed and left to the
    # full route's check and sign-off DRC.
    set markers 0
    set held_markers 0
    set group_names [lmap net $group {$net getName}]
    foreach marker [read_markers $out/drc.rpt] {
      lassign $marker type layer box sources
      set own [expr {"obstruction:" in $sources}]
      foreach source $sources {
        if {[string range $source 4 end] in $group_names} {
          set own 1
        }
      }
      if {$own} {
        incr markers
      } else {
        incr held_markers
        puts "trunks: marker on held wires only, $type on $layer at $box, [join $sources]"
      }
    }
    file copy -force $out/drc.rpt [file rootname $routed].drc.rpt
    puts "trunks: [llength $group] nets routed in [elapsed $start], $markers markers, $held_markers on held wires only"
    if {$markers > 0 && $scope eq "all"} {
      error "trunks: the trunk route left $markers markers, listed in [file rootname $routed].drc.rpt"
    }

    # A marker between a net of the group and a held trunk: both lose their
    # wires and the next session routes them together. In the column below
    # the root, a second-level trunk alone could not keep its spacing to the
    # held root on met4.
    if {$markers > 0} {
      set together [dict create]
      set trunks [trunk_nets]
      foreach marker [read_markers $out/drc.rpt] {
        foreach source [lindex $marker 3] {
          set net [$block findNet [string range $source 4 end]]
          if {[string match net:* $source] && $net ne "NULL" && $net in $trunks} {
            dict set together [$net getName] $net
          }
        }
      }
      if {[dict size $together] == 0} {
        error "trunks: the trunk route left $markers markers against the blockages, listed in [file rootname $routed].drc.rpt"
      }
      dict for {name net} $together {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      set file [open $out/together.txt w]
      puts $file [join [dict keys $together] \n]
      close $file
      puts "trunks: [join [dict keys $together]] routed again together"

      # A net sent back for a short step on met1 to met3 can meet the same
      # marker in every later session, routed alone among the held trunks (one
      # second-level trunk shorted to a met4 strap 19 times), although its
      # first route, among all the trunks, had none. After three markers it is
      # routed again with every trunk that crosses its pins' box, as in its
      # first route, and keeps its lower-layer steps, which the trunk check
      # then reports.
      set file [open $out/marker_history.txt a]
      puts $file [join [dict keys $together] \n]
      close $file
      set file [open $out/marker_history.txt]
      set history [split [string trim [read $file]] \n]
      close $file
      set neighbours [dict create]
      dict for {name net} $together {
        if {[llength [lsearch -all -exact $history $name]] != 3} {
          continue
        }
        set file [open $out/stray_kept.txt a]
        puts $file $name
        close $file
        set area [pins_box $net [dbu 20.0]]
        foreach other $trunks {
          if {[$other getWire] eq "NULL" || [dict exists $together [$other getName]]} {
            continue
          }
          lassign [pins_box $other 0] left bottom right top
          if {$left <= [lindex $area 2] && $right >= [lindex $area 0]
              && $bottom <= [lindex $area 3] && $top >= [lindex $area 1]} {
            dict set neighbours [$other getName] $other
          }
        }
        puts "trunks: $name keeps its steps on met1 to met3 and is routed again with [dict size $neighbours] trunks across its pins"
      }
      dict for {name net} $neighbours {
        odb::dbWire_destroy [$net getWire]
      }
      if {[dict size $neighbours]} {
        set file [open $out/together.txt a]
        puts $file [join [dict keys $neighbours] \n]
        close $file
      }
    }

    # Nets that ran through another net's hole lose their wires and go to a
    # later session, where that hole is closed
    set stray_nets 0
    set kept {}
    if {[file exists $out/stray_kept.txt]} {
      set file [open $out/stray_kept.txt]
      set kept [split [string trim [read $file]] \n]
      close $file
    }
    foreach net $group {
      if {[$net getWire] eq "NULL" || [$net getName] in $kept} {
        continue
      }
      set stray [stray_wires $net]
      if {[llength $stray] > 0} {
        puts "trunks: [$net getName] has [llength $stray] wires on met1 to met3 beyond its pins, routed again: [lindex $stray 0]"
        odb::dbWire_destroy [$net getWire]
        incr stray_nets
      }
    }
    set left [llength [unrouted_trunks]]
    puts "trunks: $stray_nets nets to route again, $left without wires"
    write_db $routed
    write_result $left
  }
  antenna {
    # A diode beside each trunk sink over the antenna ratio, with the margin
    # of the repair stage, so that the repair stage finds nothing on a trunk.
    # The nets with new diodes are routed again. The diode abuts the sink on
    # the side of its pin, so that the two pin holes meet and the router
    # joins the diode below met4. A diode at the far side of a clkbuf_16,
    # 9 um from the pin, was joined to the trunk on met5 and protected
    # nothing.
    lassign $step_args database next
    open_step $database
    set block [ord::get_db_block]
    set report $out/antenna_[file rootname [file tail $next]].rpt
    check_antennas -verbose -report_file $report
    set diode_master [[ord::get_db] findMaster $diode_cell]
    set status [dict create]
    set diodes 0
    foreach inst [$block getInsts] {
      dict set status $inst [$inst getPlacementStatus]
      if {[string match trunk_diode_* [$inst getName]]} {
        incr diodes
      }
    }
    set nets [dict create]
    foreach {net_name pin ratio} [antenna_pins $report $antenna_margin] {
      set net [$block findNet $net_name]
      set iterm [$block findITerm $pin]
      if {$net eq "NULL" || $iterm eq "NULL"} {
        error "trunks: antenna report names $pin on $net_name, which the database does not have"
      }
      set sink [$iterm getInst]
      set diode [odb::dbInst_create $block $diode_master trunk_diode_[incr diodes]]
      set box [$sink getBBox]
      set pin_box [$iterm getBBox]
      if {[$pin_box xMin] + [$pin_box xMax] > [$box xMin] + [$box xMax]} {
        set x [$box xMax]
      } else {
        set x [expr {[$box xMin] - [$diode_master getWidth]}]
      }
      $diode setOrient [$sink getOrient]
      $diode setLocation $x [$box yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      dict set nets $net_name 1
      puts "trunks: $pin on $net_name at [format %.2f $ratio] of its antenna ratio, diode [$diode getName]"
    }
    if {[dict size $nets] > 0} {
      dict for {inst placement} $status {
        $inst setPlacementStatus LOCKED
      }
      detailed_placement
      dict for {inst placement} $status {
        $inst setPlacementStatus $placement
      }
      check_placement
      global_connect
      foreach inst [$block getInsts] {
        if {![dict exists $status $inst]} {
          set pin [[$inst findITerm DIODE] getBBox]
          set nearest {}
          foreach iterm [[[$inst findITerm DIODE] getNet] getITerms] {
            if {[$iterm getInst] ne $inst} {
              set box [$iterm getBBox]
              set gap [expr {max(0, max([$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax])) \
                + max(0, max([$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax]))}]
              if {$nearest eq "" || $gap < $nearest} {
                set nearest $gap
              }
            }
          }
          puts [format "trunks: %s placed %.2f um from the nearest pin of its net" [$inst getName] [um $nearest]]
        }
      }
      dict for {name flag} $nets {
        odb::dbWire_destroy [[$block findNet $name] getWire]
      }
      pin_access
      write_db $next
    }
    write_result [dict size $nets]
  }
  guides {
    # Guides for every net but the trunks, which keep their wires and no
    # guide. The full route holds them as special wiring.
    lassign $step_args database routed
    open_step $database
    read_guides $out/global.guide
    foreach net [trunk_nets] {
      $net clearGuides
    }
    write_db $routed
    write_result 0
  }
  extract {
    # Parasitics of the routed trunks at each corner, for the clock checks
    # with placement estimates beneath them. Extraction drops the router's
    # patches from the wires it reads, so this session writes no database.
    lassign $step_args database
    read_corners $database
    define_process_corner -ext_model_index 0 X
    foreach corner {slow fast typical} {
      extract_parasitics -ext_model_file [dict get $rc_rules $corner]
      write_spef $out/orf_$corner.spef
    }

    # The same parasitics with every capacitance raised by what the signals
    # routed later add to a trunk. On release 1.3 the routed block's trunks
    # read 1.28 times their trunk-stage capacitance at the median and 1.53 at
    # the 90th percentile (1.27 and 1.45 on release 1.2), so the clock checks
    # are also run on a copy raised by 1.53 to judge the tree before the full
    # route.
    set routed_factor 1.53
    file mkdir $out/routed_estimate
    foreach corner {slow fast typical} {
      set input [open $out/orf_$corner.spef]
      set output [open $out/routed_estimate/orf_$corner.spef w]
      set section {}
      while {[gets $input line] >= 0} {
        if {[regexp {^\*(D_NET|CAP|RES|CONN|END)\M} $line -> section]} {
          if {$section eq "D_NET"} {
            lassign $line keyword net total
            set line "$keyword $net [expr {$routed_factor * $total}]"
          }
        } elseif {$section eq "CAP" && [llength $line] in {3 4}} {
          lset line end [expr {$routed_factor * [lindex $line end]}]
        }
        puts $output $line
      }
      close $input
      close $output
    }
    write_result 0
  }
  default {
    error "trunks: unknown step $step"
  }
}
