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

# Wire capacitance in pF/um, and the length added for detours. Leaf nets
# route on met1 to met3 among the signals. Trunks run on met4 and met5 at
# double width, which adds about a tenth to those layers' figure.
set leaf_wire {0.000180 1.15}
set trunk_wire {0.000170 1.05}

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
proc wire_length {points detour} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
  set height [um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  return [expr {$detour * max($width + $height, 0.75 * sqrt([llength $points] * $width * $height))}]
}

proc load_of {points wire anchor} {
  lassign $wire cap detour
  set pins [tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 2}]]
  if {[llength $anchor]} {
    lappend points [concat $anchor 0.0 {}]
  }
  return [expr {$pins + $cap * [wire_length $points $detour]}]
}

# Cuts a group across its longer side into as many parts as its load needs,
# until each part fits the limit. With an anchor, the driver stands there
# rather than in the group.
proc partition {points limit wire {anchor {}}} {
  set parts [expr {int(ceil([load_of $points $wire $anchor] / $limit))}]
  if {[llength $points] <= 1 || $parts <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set cut [expr {max(1, round([llength $sorted] * ($parts / 2) / double($parts)))}]
  return [concat [partition [lrange $sorted 0 [expr {$cut - 1}]] $limit $wire $anchor] \
    [partition [lrange $sorted $cut end] $limit $wire $anchor]]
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
    set sinks [add_level clock_trunk_1_$clock $port_net $sinks $trunk_load $trunk_wire]
    puts "$clock: trunk level 1 with [llength $sinks] buffers"
  }
  lappend sinks {*}$gate_inputs

  # Trunk levels until the groups fit drivers at the mouth, where the trunk
  # channel above the pin meets the corridor. A clock whose registers sit
  # above the corridor has its mouth at their height. The root below the pin
  # drives the channel and the mouth drivers, or the sinks themselves when
  # they fit its load.
  set pin [[$block findBTerm $clock] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set root_y [expr {[$core yMax] - [dbu 4.0]}]
  set sink_y [lindex [centroid [sink_points $sinks]] 1]
  set mouth_y [expr {min($root_y, max($corridor_top, $sink_y))}]
  set channel_load [expr {[lindex $trunk_wire 0] * [um [expr {$root_y - $mouth_y}]]}]
  set mouth_limit [expr {int(($trunk_load - $channel_load) / [master_pin_cap $buffer_master A])}]
  set level 1
  while {1} {
    set points [sink_points $sinks]
    if {[load_of $points $trunk_wire [list $pin_x $root_y]] <= $trunk_load} {
      set mouths $sinks
      break
    }
    set groups [partition $points $trunk_load $trunk_wire [list $pin_x $mouth_y]]
    if {[llength $groups] <= $mouth_limit} {
      # The mouth drivers stand in a column below the mouth, each at its
      # group's height and at least one met5 strap pitch from the next, so
      # that the root runs down the column on met4 and every trunk leaves
      # along the corridor in its own met5 tiles. A met5 routing tile holds
      # one trunk at double width and spacing, and trunks that all left from
      # the mouth overflowed there.
      set heights [lmap group $groups {lindex [centroid $group] 1}]
      set order [lsort -integer -indices $heights]
      set step [dbu $met5_pitch]
      set lowest [expr {$corridor_bottom + [dbu 5.0]}]
      set highest [expr {max($lowest, $mouth_y - [dbu 5.0])}]
      set driver_y [dict create]
      set previous [expr {$lowest - $step}]
      foreach position $order {
        set y [expr {min($highest, max($lowest, [lindex $heights $position]))}]
        set previous [expr {max($y, $previous + $step)}]
        dict set driver_y $position $previous
      }
      set next [expr {$highest + $step}]
      foreach position [lreverse $order] {
        set next [expr {min([dict get $driver_y $position], $next - $step)}]
        dict set driver_y $position $next
      }
      set mouths {}
      set index 0
      foreach position $order {
        set group [lindex $groups $position]
        set group_y [dict get $driver_y $position]
        set load [load_of $group $trunk_wire [list $pin_x $group_y]]
        set group_sinks [lmap point $group {lindex $point 3}]

        # A group too far from the mouth for one buffer gets a repeater on
        # the way, where the line from the mouth and the rest share the load.
        # A repeater costs a whole stage, so a group a little over the load
        # is driven from the mouth, at some 0.37 ns of slew.
        if {$load > 1.2 * $trunk_load} {
          lassign [centroid $group] x y
          set line [expr {abs($x - $pin_x) + abs($y - $group_y)}]
          set spread [dbu [wire_length [concat $group [list [list $x $y]]] [lindex $trunk_wire 1]]]
          set fraction [expr {min(1.0, ($line + $spread) / 2.0 / max($line, 1))}]
          set group_sinks [list [add_buffer $buffer_master clock_repeater_[expr {$index + 1}]_$clock $port_net $group_sinks \
            [expr {round($pin_x + $fraction * ($x - $pin_x))}] [expr {round($group_y + $fraction * ($y - $group_y))}]]]
          puts [format "%s: repeater for a group %.0f um from its driver, %.3f pF from there" $clock [um $line] $load]
        }
        lappend mouths [add_buffer $buffer_master clock_mouth_[incr index]_$clock $port_net $group_sinks \
          $pin_x [expr {round($group_y)}]]
      }
      break
    }
    set count [llength $sinks]
    set sinks [add_level clock_trunk_[incr level]_$clock $port_net $sinks $trunk_load $trunk_wire]
    puts "$clock: trunk level $level with [llength $sinks] buffers"
    if {[llength $sinks] >= $count} {
      error "$clock: trunk level $level does not reduce $count sinks"
    }
  }
  puts "$clock: [llength $mouths] drivers below the root"
  add_buffer $buffer_master clock_root_$clock $port_net $mouths $pin_x $root_y
}
detailed_placement
check_placement

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_corner_timing
estimate_parasitics -placement

# clk_cfg has the shorter tree. Small buffers between its pin and its root
# bring its mean arrival to that of clk_core, within half a buffer delay.
# They sit ahead of the root, so that the root still drives the trunk.
set balance_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set root [$block findInst clock_root_clk_cfg]
set step 0.0
set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_cfg slow]}]
set balance_stages 0
while {$gap > $step / 2 && $balance_stages < 16} {
  incr balance_stages
  set net [[$block findBTerm clk_cfg] getNet]
  lassign [center [$root findITerm A]] x y
  add_buffer $balance_master clock_balance_${balance_stages}_clk_cfg $net [$net getITerms] $x [expr {$y - [dbu 2.72]}]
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

# Timing repair at both corners, hold in func and shift. The scan enable is
# constant in both modes, so its tree is repaired with the case lifted.
unset_case_analysis [get_ports scan_en]
repair_design -max_utilization $utilization_max_pct
read_corner_timing
repair_timing -setup -max_utilization $utilization_max_pct
repair_hold
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_corners $out/cts.rpt
write_db $out/cts.odb
