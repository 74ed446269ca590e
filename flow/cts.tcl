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

set cluster_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set macro_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set root_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
# Registers a leaf buffer drives, for about 0.22 ns at its clock pins at the
# slow corner, and sinks a trunk buffer drives
set cluster_limit 40
set cluster_extent 300.0
# Trunk buffers drive at most a few sinks within a span that keeps their
# load near 0.2 pF, and a clock gate only a couple of buffers beside it,
# since the gate is much weaker than a clkbuf_16
set trunk_fanout 8
set trunk_extent 1100.0
set gate_fanout 2

proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cuts a group across its longer side into as few parts as keep each within
# the limit of sinks and the extent (half perimeter)
proc bisect {points limit extent} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  set parts [expr {max(($span > [dbu $extent]) + 1, ([llength $points] + $limit - 1) / $limit)}]
  if {[llength $points] <= 1 || $parts == 1} {
    return [list $points]
  }
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set cut [expr {round([llength $sorted] * ($parts / 2) / double($parts))}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $limit $extent] \
    [bisect [lrange $sorted $cut end] $limit $extent]]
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
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $net
}

# One buffer for each group of sinks, at the group's centre, with the
# group's sinks on its output. Returns the new buffers' inputs.
proc add_level {prefix input iterms limit extent master} {
  set points [lmap iterm $iterms {concat [center $iterm] [list $iterm]}]
  set inputs {}
  set index 0
  foreach group [bisect $points $limit $extent] {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
    set net [add_buffer $master ${prefix}_[incr index] $input [lmap point $group {lindex $point 2}] $x $y]
    lappend inputs [[[$net get1stITerm] getInst] findITerm A]
  }
  return $inputs
}

# Mean position of the instances of some pins
proc centre_of {iterms} {
  set points [lmap iterm $iterms {center $iterm}]
  return [list [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}] \
    [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]]
}

# The corridor between the macro rows, below the north row
set corridor_top 1e9
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] > [[$block getCoreArea] yMin]} {
    set corridor_top [expr {min($corridor_top, [um [$box yMin]] - 10.0)}]
  }
}

# Branch points. Clock gates hang on the trunk as they are. Every macro clock
# pin gets a buffer beside it in its channel, so that the trunk reaches the
# pin on met4 and met5 and only the last micrometres are pin access. Ungated
# registers, and the registers behind each gate, are cut into clusters with a
# leaf buffer each.
set core [$block getCoreArea]
foreach clock {clk_core clk_cfg} {
  set port_net [[$block findBTerm $clock] getNet]
  set registers {}
  set gates {}
  set branch_points {}
  set macros 0
  set gate_pins {}
  foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      set box [$iterm getBBox]
      set x [expr {[$box xMin] - [dbu [expr {$macro_halo + 2.0}]]}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set net [add_buffer $macro_master clock_macro_[incr macros]_$clock $port_net [list $iterm] $x $y]
      lappend branch_points [[[$net get1stITerm] getInst] findITerm A]
    } elseif {[string match *dlclkp* [$master getName]]} {
      lappend gates [$iterm getInst]
    } else {
      lappend registers $iterm
    }
  }
  set leaves [add_level clock_leaf_$clock $port_net $registers $cluster_limit $cluster_extent $cluster_master]
  lappend branch_points {*}$leaves

  # Each gate's branch: leaf buffers, then levels of a few buffers each until
  # the gate drives at most a trunk buffer's share. Its depth counts the
  # stages from the gate's input to the registers, the gate included.
  set gates_by_depth [dict create]
  set gated_leaves 0
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set loads [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set inputs [add_level clock_gated_[incr gate_index]_$clock $gated $loads $cluster_limit $cluster_extent \
      $cluster_master]
    incr gated_leaves [llength $inputs]
    set depth 2
    while {[llength $inputs] > $gate_fanout} {
      set inputs [add_level clock_gated_${gate_index}_level_[expr {$depth - 1}]_$clock $gated $inputs \
        $trunk_fanout $trunk_extent $root_master]
      incr depth
    }
    lassign [centre_of $inputs] x y
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
    dict lappend gates_by_depth $depth [$gate findITerm CLK]
  }
  puts "$clock: [llength $gates] clock gates with $gated_leaves leaf buffers, $macros macro pins,\
    [llength $registers] ungated registers behind [llength $leaves] leaf buffers"
  dict for {depth pins} $gates_by_depth {
    puts "$clock: [llength $pins] clock gates whose branches are $depth stages deep"
  }

  # Trunk levels, each buffer driving a few sinks of the level below. A
  # clock gate joins the trunk where the sinks are as deep as its branch,
  # since a gate delays its branch about as much as a buffer; gates deeper
  # than the trunk hang on the root. The top level is split at the mouth of
  # the trunk channel into a west and an east buffer, because one buffer
  # driving the whole corridor on met5 misses the clock slew limit. The root
  # buffer sits just inside the core below the pin.
  set sinks $branch_points
  set depth 1
  while {1} {
    if {[dict exists $gates_by_depth $depth]} {
      lappend sinks {*}[dict get $gates_by_depth $depth]
      dict unset gates_by_depth $depth
    }
    if {[llength $sinks] <= 2 * $trunk_fanout} {
      break
    }
    set count [llength $sinks]
    set sinks [add_level clock_trunk_${depth}_$clock $port_net $sinks $trunk_fanout $trunk_extent $root_master]
    if {[llength $sinks] >= $count} {
      error "$clock: trunk level $depth does not reduce $count sinks"
    }
    incr depth
    puts "$clock: trunk level [expr {$depth - 1}] with [llength $sinks] buffers"
  }
  set gate_pins [concat {*}[dict values $gates_by_depth]]
  set pin [[$block findBTerm $clock] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set sides {}
  foreach side {west east} {
    set group [lmap iterm $sinks {expr {([lindex [center $iterm] 0] < $pin_x) == ($side eq "west") ? $iterm : [continue]}}]
    if {[llength $group]} {
      set net [add_buffer $root_master clock_mouth_${side}_$clock $port_net $group $pin_x [dbu $corridor_top]]
      lappend sides [[[$net get1stITerm] getInst] findITerm A]
    }
  }
  add_buffer $root_master clock_root_$clock $port_net [concat $sides $gate_pins] \
    $pin_x [expr {[$core yMax] - [dbu 4.0]}]
}
detailed_placement
check_placement

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_corner_timing
estimate_parasitics -placement

# clk_cfg has the shorter tree. Small buffers between its pin and its root
# bring its mean arrival to that of clk_core, within half a buffer delay.
# They sit ahead of the root, so that the root still drives the long trunk.
set balance_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set root [$block findInst clock_root_clk_cfg]
set step 0.0
set gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_cfg slow]}]
set balance_stages 0
while {$gap > $step / 2 && $balance_stages < 12} {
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
