# Clock trees of clk_core and clk_cfg, then timing repair at both corners
source [file dirname [info script]]/corners.tcl
set out $build/cts
file mkdir $out
read_corners $build/place/detailed.odb
set block [ord::get_db_block]
read_corner_timing
check_constraints
set_dont_use $dont_use
set_placement_padding -masters $tie_cell -left 1 -right 1

set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set macro_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]

# Load that one driver may see, in pF, pins and wire together. A leaf buffer
# stays near 0.11 ns of slew at the typical corner, which leaves room for the
# resistance of routed leaf wire under sign-off's 150 ps. Clock gates and
# trunk buffers stay near 0.3 ns at the slow corner.
set leaf_load 0.090
set gate_load 0.065
set trunk_load 0.20

# Trunk groups are cut a little short of the load, because legalising moves
# their buffers and sinks by up to tens of microns
set trunk_group_load [expr {0.97 * $trunk_load}]

# Wire capacitance in pF/um, and the length added for detours. Leaf nets
# route on met1 to met3 among the signals. Trunks run on met4 and met5 at
# double width, and their length is taken as the longer of the Steiner
# estimate and the rectilinear spanning tree, because the trunk router joins
# a few far sinks nearly pin to pin. The trunk figure is the fully routed and
# extracted capacitance of release 1.3's trunks over that length, which 97%
# of its 119 trunk-buffer nets stay under (make trunk-calibration). Release
# 1.2's trunks gave 0.000240. The signals routed later beside and beneath a
# trunk add a median 28% to what the trunk stage extracts.
set leaf_wire {0.000180 1.15}
set trunk_wire {0.000274 1.0}

# The root's run down the column lies in the trunk channel, where few
# signals pass. The routed root read 0.000146 pF/um on release 1.2 and
# 0.000151 on release 1.3, so it is counted at 0.000160.
set root_wire {0.000160 1.0}

# Input capacitance of a master's pin, from the slow library
set pin_caps [dict create]
proc master_pin_cap {master pin} {
  set key [$master getName]/$pin
  if {![dict exists $::pin_caps $key]} {
    dict set ::pin_caps $key [get_property [lindex [get_lib_pins */$key] 0] capacitance]
  }
  return [dict get $::pin_caps $key]
}

proc pin_cap {iterm} {
  return [master_pin_cap [[$iterm getInst] getMaster] [[$iterm getMTerm] getName]]
}

proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sink records: x, y, pin capacitance, iterm
proc sink_points {iterms} {
  return [lmap iterm $iterms {concat [center $iterm] [pin_cap $iterm] [list $iterm]}]
}

# Steiner length of a net over some points, in um: the half perimeter for a
# few points, and 0.75 of the square root of the points times the area for
# many, with a margin for detours
proc wire_length {points detour {spanning 0}} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
  set height [um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set length [expr {max($width + $height, 0.75 * sqrt([llength $points] * $width * $height))}]
  if {$spanning} {
    set length [expr {max($length, [spanning_length $xs $ys])}]
  }
  return [expr {$detour * $length}]
}

# Rectilinear minimum spanning tree, in um (Prim)
proc spanning_length {xs ys} {
  set count [llength $xs]
  set distance [lrepeat $count Inf]
  set joined [lrepeat $count 0]
  lset distance 0 0
  set total 0
  for {set step 0} {$step < $count} {incr step} {
    set next -1
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $joined $index] && ($next < 0 || [lindex $distance $index] < [lindex $distance $next])} {
        set next $index
      }
    }
    lset joined $next 1
    set total [expr {$total + [lindex $distance $next]}]
    set x [lindex $xs $next]
    set y [lindex $ys $next]
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $joined $index]} {
        set length [expr {abs([lindex $xs $index] - $x) + abs([lindex $ys $index] - $y)}]
        if {$length < [lindex $distance $index]} {
          lset distance $index $length
        }
      }
    }
  }
  return [um $total]
}

proc load_of {points wire anchor} {
  lassign $wire cap detour
  set pins [tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 2}]]
  if {[llength $anchor]} {
    lappend points [concat $anchor 0.0 {}]
  }
  return [expr {$pins + $cap * [wire_length $points $detour [expr {$wire eq $::trunk_wire}]]}]
}

# Cuts a group across its longer side into as many parts as its load needs,
# until each part fits the limit. With an anchor, the driver stands there
# rather than in the group.
proc partition {points limit wire {anchor {}}} {
  set parts [expr {int(ceil([load_of $points $wire $anchor] / $limit))}]
  if {[llength $points] <= 1 || $parts <= 1} {
    return [list $points]
  }
  lassign [split_points $points [expr {($parts / 2) / double($parts)}]] first second
  return [concat [partition $first $limit $wire $anchor] [partition $second $limit $wire $anchor]]
}

# Two parts of a group, cut across its longer side, the first holding the
# given share of the points
proc split_points {points share} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set cut [expr {max(1, round([llength $sorted] * $share))}]
  return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

proc centroid {points} {
  set count [expr {double([llength $points])}]
  return [list [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count)}] \
    [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count)}]]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# The root's load, or the larger of two roots' loads where a second root
# beside the pin drives the lower drivers of the column. Returns the load and
# the number of drivers on the first root, 0 for a single root.
proc root_split {drivers root_point} {
  set single [load_of $drivers $::root_wire $root_point]
  set best [list $single 0]
  if {$single <= $::trunk_load || [llength $drivers] < 2} {
    return $best
  }
  set sorted [lsort -integer -decreasing -index 1 $drivers]
  for {set upper 1} {$upper < [llength $sorted]} {incr upper} {
    set load [expr {max([load_of [lrange $sorted 0 [expr {$upper - 1}]] $::root_wire $root_point],
                        [load_of [lrange $sorted $upper end] $::root_wire $root_point])}]
    if {$load < [lindex $best 0]} {
      set best [list $load $upper]
    }
  }
  return $best
}

# A column driver stands at its group's height, within the column
proc column_driver {points column} {
  lassign $column x lowest highest
  set y [lindex [centroid $points] 1]
  return [list $x [expr {min($highest, max($lowest, $y))}]]
}

# A buffer between a column driver and its group stands on the line to the
# group's centre, where the driver and the buffer see about the same load
proc pulled_point {points driver} {
  lassign $driver driver_x driver_y
  lassign [centroid $points] x y
  set line [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  set spread [dbu [wire_length [concat $points [list [list $x $y]]] [lindex $::trunk_wire 1] 1]]
  set pins [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 2}]] - [master_pin_cap $::buffer_master A]}]
  set pin_length [dbu [expr {$pins / [tcl::mathop::* {*}$::trunk_wire]}]]
  set fraction [expr {max(0.0, min(1.0, ($line + $spread + $pin_length) / 2.0 / max($line, 1)))}]
  return [list [expr {round($driver_x + $fraction * ($x - $driver_x))}] \
    [expr {round($driver_y + $fraction * ($y - $driver_y))}]]
}

# Groups below the column, each cut until it fits one driver at its height
proc column_groups {points column} {
  if {[llength $points] == 1 || [load_of $points $::trunk_wire [column_driver $points $column]] <= $::trunk_load} {
    return [list $points]
  }
  lassign [split_points $points 0.5] first second
  return [concat [column_groups $first $column] [column_groups $second $column]]
}

# Groups for a trunk level between the column and its sinks. Each buffer
# stands at its pulled point rather than at its group's centre, so that far
# groups come within reach of the column.
proc pulled_groups {points column} {
  set driver [column_driver $points $column]
  set point [pulled_point $points $driver]
  set input [list {*}$point [master_pin_cap $::buffer_master A] {}]
  if {[llength $points] == 1 || ([load_of $points $::trunk_wire $point] <= $::trunk_load
      && [load_of [list $input] $::trunk_wire $driver] <= $::trunk_load)} {
    return [list $points]
  }
  lassign [split_points $points 0.5] first second
  return [concat [pulled_groups $first $column] [pulled_groups $second $column]]
}

# A far buffer is moved from its group's centre towards the mouth as far as
# its own load allows, and no nearer than half a driver's reach. That length
# is then spared on the lines from the column, which the root limits.
proc pull_towards {inputs target} {
  lassign $target target_x target_y
  set reach [dbu [expr {($::trunk_load - [master_pin_cap $::buffer_master A]) / [tcl::mathop::* {*}$::trunk_wire] / 2.0}]]
  set limit [expr {0.95 * $::trunk_load}]
  set moved 0
  foreach input $inputs {
    set inst [$input getInst]
    set net [[$inst findITerm X] getNet]
    set points [sink_points [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    lassign [center $input] x y
    set distance [expr {abs($target_x - $x) + abs($target_y - $y)}]
    if {$distance <= $reach} {
      continue
    }
    set most [expr {1.0 - double($reach) / $distance}]
    set low 0.0
    set high $most
    foreach step {1 2 3 4 5 6 7 8} {
      set fraction [expr {($low + $high) / 2}]
      set point [list [expr {round($x + $fraction * ($target_x - $x))}] [expr {round($y + $fraction * ($target_y - $y))}]]
      if {[load_of $points $::trunk_wire $point] <= $limit} {
        set low $fraction
      } else {
        set high $fraction
      }
    }
    if {$low > 0.0} {
      place_at $inst [expr {round($x + $low * ($target_x - $x))}] [expr {round($y + $low * ($target_y - $y))}]
      incr moved
    }
  }
  return $moved
}

# Heights of the column drivers, in the order of their groups
proc column_heights {groups column step} {
  lassign $column x lowest highest
  set heights [lmap group $groups {lindex [column_driver $group $column] 1}]
  set order [lsort -integer -indices $heights]
  set placed [dict create]
  set previous [expr {$lowest - $step}]
  foreach position $order {
    set previous [expr {max([lindex $heights $position], $previous + $step)}]
    dict set placed $position $previous
  }
  set next [expr {$highest + $step}]
  foreach position [lreverse $order] {
    set next [expr {min([dict get $placed $position], $next - $step)}]
    dict set placed $position $next
  }
  return [lmap position [lsort -integer [dict keys $placed]] {dict get $placed $position}]
}

# The net takes a name of its own, because a SPEF name map that gives a net
# and an instance the same name leaves the net without parasitics.
proc add_buffer {master name input iterms x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_output]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  place_at $buffer $x $y
  return [$buffer findITerm A]
}

# One buffer for each group, at the group's centroid. Returns the inputs of
# the new buffers.
proc add_level {prefix input iterms limit wire} {
  set inputs {}
  set index 0
  foreach group [partition [sink_points $iterms] $limit $wire] {
    lassign [centroid $group] x y
    lappend inputs [add_buffer $::buffer_master ${prefix}_[incr index] $input \
      [lmap point $group {lindex $point 3}] $x $y]
  }
  return $inputs
}

# Behind each clock gate, leaf buffers over clusters of its registers. The
# gate is then copied once for each group of those buffers beyond the first,
# and every copy stands at its group's centroid. A gate and a trunk buffer of
# the first level both drive leaf buffers, so gated and free registers are
# the same number of stages from the pin. Returns the clock inputs of the
# gate and its copies.
proc clone_gate {gate clock} {
  set block [ord::get_db_block]
  set gated [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set leaves [add_level clock_gated_[incr ::gate_index]_$clock $gated $loads $::leaf_load $::leaf_wire]
  incr ::gated_leaves [llength $leaves]
  set groups [partition [sink_points $leaves] $::gate_load $::leaf_wire]
  lassign [centroid [lindex $groups 0]] x y
  place_at $gate $x $y
  set inputs [list [$gate findITerm CLK]]
  set index 1
  foreach group [lrange $groups 1 end] {
    set name [$gate getName]_clone_[incr index]
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    set net [odb::dbNet_create $block ${name}_output]
    $net setSigType CLOCK
    foreach pin {GATE SCE CLK} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    foreach point $group {
      set iterm [lindex $point 3]
      $iterm disconnect
      $iterm connect $net
    }
    [$copy findITerm GCLK] connect $net
    lassign [centroid $group] x y
    place_at $copy $x $y
    lappend inputs [$copy findITerm CLK]
  }
  return $inputs
}

# The corridor between the macro rows, below the north row
set core [$block getCoreArea]
set corridor_top [$core yMax]
set corridor_bottom [$core yMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$box yMin] > [$core yMin]} {
    set corridor_top [expr {min($corridor_top, [$box yMin] - [dbu 10.0])}]
  } else {
    set corridor_bottom [expr {max($corridor_bottom, [$box yMax] + [dbu 10.0])}]
  }
}

# Each clock's tree, from the leaves up. Leaf buffers drive clusters of
# registers, free or behind a clock gate, and a buffer stands beside each
# macro clock pin. The first trunk level drives the free leaves and the macro
# buffers, and the clock gates with their copies stand at the same depth.
# Further trunk levels follow until the groups fit drivers at the mouth of
# the trunk channel, which the root below the pin drives. Every level is
# sized by its load, so the number of levels follows from the placement.
foreach clock {clk_core clk_cfg} {
  set port_net [[$block findBTerm $clock] getNet]
  set registers {}
  set gates {}
  set sinks {}
  set macros 0
  foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      set box [$iterm getBBox]
      set x [expr {[$box xMin] - [dbu [expr {$macro_halo + 2.0}]]}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend sinks [add_buffer $macro_master clock_macro_[incr macros]_$clock $port_net [list $iterm] $x $y]
    } elseif {[string match *dlclkp* [$master getName]]} {
      lappend gates [$iterm getInst]
    } else {
      lappend registers $iterm
    }
  }
  set leaves [add_level clock_leaf_$clock $port_net $registers $leaf_load $leaf_wire]
  lappend sinks {*}$leaves
  set gate_inputs {}
  set gate_index 0
  set gated_leaves 0
  foreach gate $gates {
    lappend gate_inputs {*}[clone_gate $gate $clock]
  }
  puts "$clock: [llength $registers] free registers behind [llength $leaves] leaf buffers,\
    [llength $gates] clock gates with $gated_leaves leaf buffers and\
    [expr {[llength $gate_inputs] - [llength $gates]}] copies, $macros macro pins"

  # The first trunk level drives the free leaves and the macro buffers, and
  # the gates join the sinks of the second
  if {[llength $sinks]} {
    set sinks [add_level clock_trunk_1_$clock $port_net $sinks $trunk_group_load $trunk_wire]
    puts "$clock: trunk level 1 with [llength $sinks] buffers"
  }
  lappend sinks {*}$gate_inputs

  # Trunk levels until the sinks fit the root or a column of drivers below
  # the mouth, where the trunk channel above the pin meets the corridor. A
  # clock whose registers sit above the corridor has its mouth at their
  # height. The mouth drivers stand in the column, each near its group's
  # height and at least one met5 strap pitch from the next, so that the root
  # runs down the column on met4 and every trunk leaves along the corridor in
  # its own met5 tiles. A met5 routing tile holds one trunk at double width
  # and spacing, and trunks that all left from the mouth overflowed there.
  set pin [[$block findBTerm $clock] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set root_y [expr {[$core yMax] - [dbu 4.0]}]
  set root_point [list $pin_x $root_y]
  set sink_y [lindex [centroid [sink_points $sinks]] 1]
  set mouth_y [expr {min($root_y, max($corridor_top, $sink_y))}]
  set step [dbu $met5_pitch]
  set driver_pin [master_pin_cap $buffer_master A]
  set level 1
  set split 0
  while {1} {
    set points [sink_points $sinks]
    set column {}
    if {[load_of $points $trunk_wire $root_point] <= $trunk_load} {
      break
    }

    # The column drives the sinks, or else a level of buffers pulled towards
    # it. The root drives the channel down to the mouth and the met4 run down
    # the column as well as the drivers' pins, so a column too long for the
    # root is shortened from below and its groups are formed again.
    foreach pulled {0 1} {
      set lowest [expr {$corridor_bottom + [dbu 5.0]}]
      set highest [expr {max($lowest, $mouth_y - [dbu 5.0])}]
      while {1} {
        set column [list $pin_x $lowest $highest]
        set items $points
        if {$pulled} {
          set pulled_sinks [pulled_groups $points $column]
          set items {}
          foreach group $pulled_sinks {
            set point [pulled_point $group [column_driver $group $column]]
            lappend items [list {*}$point $driver_pin [llength $items]]
          }
        }
        set groups [column_groups $items $column]
        set heights [column_heights $groups $column $step]
        set drivers [lmap y $heights {list $pin_x $y $driver_pin {}}]
        lassign [root_split $drivers $root_point] root_load split
        if {$root_load <= $trunk_load} {
          break
        }
        set lower_drivers [expr {[llength $drivers] - $split}]
        set reach [expr {($trunk_load - $lower_drivers * $driver_pin) / [tcl::mathop::* {*}$root_wire]}]
        set raised [expr {$root_y - [dbu $reach]}]
        puts [format "%s: %d column drivers%s down to y %.0f um give the root %.3f pF" $clock [llength $drivers] \
          [expr {$pulled ? " over [llength $items] pulled buffers" : ""}] [um [tcl::mathfunc::min {*}$heights]] $root_load]
        if {$raised <= $lowest || $raised + ([llength $drivers] - 1) * $step > $highest} {
          set column {}
          break
        }
        set lowest $raised
      }
      if {[llength $column]} {
        break
      }
    }
    if {[llength $column]} {
      break
    }

    set count [llength $sinks]
    set sinks [add_level clock_trunk_[incr level]_$clock $port_net $sinks $trunk_group_load $trunk_wire]
    set moved [pull_towards $sinks [list $pin_x $mouth_y]]
    puts "$clock: trunk level $level with [llength $sinks] buffers, $moved moved towards the mouth"
    if {[llength $sinks] >= $count} {
      error "$clock: trunk level $level does not reduce $count sinks"
    }
  }

  # Column drivers from the bottom up. A driver that would feed a single
  # pulled buffer drives that buffer's sinks itself where they fit its load.
  set mouths $sinks
  if {[llength $column]} {
    set mouths {}
    set index 0
    set pulled_count 0
    foreach position [lsort -integer -indices $heights] {
      set group [lindex $groups $position]
      set driver [list $pin_x [lindex $heights $position]]
      set driven [lmap point $group {lindex $point 3}]

      # A group that the column driver cannot reach within its load, such as
      # one far trunk buffer across the corridor, gets a buffer on the way
      if {!$pulled && [load_of $group $trunk_wire $driver] > $trunk_load} {
        set driven [list [add_buffer $buffer_master clock_trunk_[expr {$level + 1}]_${clock}_[incr pulled_count] \
          $port_net $driven {*}[pulled_point $group $driver]]]
        puts "$clock: column driver at y [format %.0f [um [lindex $driver 1]]] um reaches its group through a buffer"
      }
      if {$pulled} {
        set driven {}
        foreach point $group {
          set pulled_group [lindex $pulled_sinks [lindex $point 3]]
          set pulled_inputs [lmap sink $pulled_group {lindex $sink 3}]
          if {[llength $group] == 1 && [load_of $pulled_group $trunk_wire $driver] <= $trunk_load} {
            set driven $pulled_inputs
            continue
          }
          lappend driven [add_buffer $buffer_master clock_trunk_[expr {$level + 1}]_${clock}_[incr pulled_count] \
            $port_net $pulled_inputs {*}[lrange $point 0 1]]
        }
      }
      lappend mouths [add_buffer $buffer_master clock_mouth_[incr index]_$clock $port_net $driven {*}$driver]
    }
    puts [format "%s: column of %d drivers from y %.0f to %.0f um%s" $clock [llength $mouths] \
      [um [tcl::mathfunc::min {*}$heights]] [um [tcl::mathfunc::max {*}$heights]] \
      [expr {$pulled ? ", trunk level [expr {$level + 1}] with $pulled_count buffers pulled towards it" : ""}]]
  }
  # Mouths are in rising height, so a second root takes the lowest of them
  if {[llength $column] && $split} {
    set lower [lrange $mouths 0 end-$split]
    set upper [lrange $mouths end-[expr {$split - 1}] end]
    puts "$clock: [llength $mouths] drivers below two roots, [llength $upper] on the first and\
      [llength $lower] lower in the column on the second"
    add_buffer $buffer_master clock_root_$clock $port_net $upper {*}$root_point
    add_buffer $buffer_master clock_root_${clock}_2 $port_net $lower $pin_x [expr {$root_y - [dbu 10.0]}]
  } else {
    puts "$clock: [llength $mouths] drivers below the root"
    add_buffer $buffer_master clock_root_$clock $port_net $mouths {*}$root_point
  }
}
detailed_placement
check_placement

# Trunk driver loads
foreach net [trunk_nets] {
  set driver {}
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {$driver eq "" || [[$driver getInst] getMaster] ne $buffer_master} {
    continue
  }
  set wire [expr {[string match clock_root_* [[$driver getInst] getName]] ? $root_wire : $trunk_wire}]
  set load [load_of [sink_points $inputs] $wire [center $driver]]
  puts [format "load %-30s %3d sinks %.3f pF of %.3f pF%s" [[$driver getInst] getName] [llength $inputs] \
    $load $trunk_load [expr {$load > $trunk_load ? ", over" : ""}]]
}

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_corner_timing
estimate_parasitics -placement

# clk_cfg has the shorter tree. Small buffers between its pin and its root
# bring its mean arrival to that of clk_core, within half a buffer delay.
# They sit ahead of the root, so that the root still drives the trunk, in a
# column below it at 10 um. Packed side by side, their short nets could not
# all take met4 at double width and spacing among the pin holes.
set balance_pitch 10.0
set balance_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set root [$block findInst clock_root_clk_cfg]
set step 0.0
set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_cfg slow]}]
set balance_stages 0
while {$gap > $step / 2 && $balance_stages < 16} {
  incr balance_stages
  set net [[$block findBTerm clk_cfg] getNet]
  lassign [center [$root findITerm A]] x y
  add_buffer $balance_master clock_balance_${balance_stages}_clk_cfg $net [$net getITerms] $x \
    [expr {$y - [dbu [expr {$balance_stages * $balance_pitch}]]}]
  detailed_placement
  estimate_parasitics -placement
  set previous $gap
  set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_cfg slow]}]
  set step [expr {$previous - $gap}]
}
puts [format "clk_cfg: %d delay buffers, %.3f ns from clk_core at the slow corner" $balance_stages $gap]

assign_trunk_rule

read_corner_timing
estimate_parasitics -placement
report_clock_latency -scenes slow > $out/latency.rpt
foreach clock {clk_core clk_cfg} {
  puts [format "%s: mean arrival %.3f ns at the slow corner, %.3f ns at the fast corner" $clock \
    [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}
write_db $out/tree.odb

# No mirroring after this repair. Its greedy order follows where the new
# nets lie in memory, so one cell came out flipped differently in two builds
# of one commit, and the legaliser in global routing resets every cell but
# the locked trunk cells anyway.

# Timing repair at both corners, hold in func and shift. The scan enable is
# constant in both modes, so its tree is repaired with the case lifted.
unset_case_analysis [get_ports scan_en]
repair_design -max_utilization $utilization_max_pct
read_corner_timing
repair_timing -setup -max_utilization $utilization_max_pct
repair_hold
detailed_placement
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_corners $out/cts.rpt
write_db $out/cts.odb
