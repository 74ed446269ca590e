# Floorplan: outline, macros, pins, rows, taps and channel blockages
source [file dirname [info script]]/common.tcl
set out $build/floorplan
file mkdir $out

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_liberty $slow_lib
read_liberty $macro_flow_lib
read_verilog $build/synth/orf.v
link_design $top
set block [ord::get_db_block]

# Instance area, macros included
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]

# Core size from the utilization target at the given aspect ratio
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_target [expr {($cell_area + $macro_area) / ($utilization_pct / 100.0)}]
  set core_width [expr {sqrt($core_target * $aspect_ratio)}]
  set core_height [expr {$core_width / $aspect_ratio}]
}

# Snap the outline to the site grid, on which the core edges lie counted from
# the die origin. The south edge and the row count are searched together for
# the row count nearest the target at which both corridor edges of the macro
# rows lie near their place on the routing tiles.
set site_width 0.46
set row_height 2.72
proc tile_error {y target} {
  set residue [expr {fmod($y - $target, $::routing_tile)}]
  if {$residue < 0} {
    set residue [expr {$residue + $::routing_tile}]
  }
  return [expr {min($residue, $::routing_tile - $residue)}]
}
set core_lx [expr {ceil($core_margin / $site_width) * $site_width}]
set rows_target [expr {round($core_height / $row_height)}]
set best 1e9
for {set k [expr {int(ceil($core_margin / $row_height))}]} {$k * $row_height < $core_margin + 2 * $routing_tile} {incr k} {
  set y [expr {$k * $row_height}]
  for {set rows [expr {$rows_target - 8}]} {$rows <= $rows_target + 8} {incr rows} {
    set south [tile_error [expr {$y + $macro_height}] $macro_edge_offset]
    set north [tile_error [expr {$y + $rows * $row_height - $macro_height}] [expr {-$macro_edge_offset}]]
    set cost [expr {abs($rows - $rows_target) + 0.01 * $k}]
    if {$south > $macro_edge_tolerance || $north > $macro_edge_tolerance} {
      set cost [expr {$cost + 100 + $south + $north}]
    }
    if {$cost < $best} {
      set best $cost
      set core_ly $y
      set row_count $rows
    }
  }
}
if {[llength $core_size] != 2} {
  set core_width [expr {$core_target / ($row_count * $row_height)}]
}
set core_ux [expr {$core_lx + round($core_width / $site_width) * $site_width}]
if {$best >= 100} {
  puts "outline: no row count near the target puts both macro rows on the routing tiles"
}
set core_uy [expr {$core_ly + $row_count * $row_height}]
set die_ux [expr {$core_ux + $core_lx}]
set die_uy [expr {$core_uy + $core_ly}]
initialize_floorplan -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site $site

set core_area_um2 [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
puts [format "outline: core %.2f x %.2f um (%.3f mm2, aspect %.3f), die %.2f x %.2f um" \
  [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] [expr {$core_area_um2 / 1e6}] \
  [expr {($core_ux - $core_lx) / ($core_uy - $core_ly)}] $die_ux $die_uy]
puts [format "outline: cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area_um2}]]

# Tracks
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# Macro columns: pair k is the k-th from the west, each with its west channel,
# and the trunk channel between pairs 1 and 2
set channels [list $west_channel $west_channel $trunk_channel]
set x $core_lx
set columns {}
foreach channel $channels {
  set x [expr {ceil(($x + $channel) / $routing_tile) * $routing_tile}]
  lappend columns $x
  set x [expr {$x + $macro_width}]
}
set east_strip_lx $x

# Angle macros north in R0, range macros south in MX, so that both port-0
# faces look into the corridor
set placed {}
foreach pair {0 1 2} column $columns {
  foreach pattern $macro_patterns orient {R0 MX} {
    set name_pattern [string map [list %d $pair] $pattern]
    set found {}
    foreach inst $macros {
      if {[string match $name_pattern [string map {\\ {}} [$inst getName]]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "pair $pair: [llength $found] macros match $name_pattern"
    }
    set inst [lindex $found 0]
    if {$orient eq "R0"} {
      set y [expr {$core_uy - $macro_height}]
    } else {
      set y $core_ly
    }
    $inst setOrient $orient
    $inst setLocation [dbu $column] [dbu $y]
    $inst setPlacementStatus FIRM
    lappend placed $inst
    puts [format "macro %-40s %s at %.2f %.2f" [$inst getName] $orient $column $y]
  }
}
if {[llength $placed] != [llength $macros]} {
  error "[llength $macros] macros, [llength $placed] placed"
}

# Every macro inside the core, on the manufacturing grid, and clear of the others
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "[$inst getName] is off the manufacturing grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
        && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}
set corridor_ly [expr {$core_ly + $macro_height}]
set corridor_uy [expr {$core_uy - $macro_height}]

# Pins. Clocks on met4 above the trunk channel, between two grid straps.
set trunk_lx [expr {[lindex $columns 1] + $macro_width}]
set trunk_ux [lindex $columns 2]
set trunk_x [expr {($trunk_lx + $trunk_ux) / 2.0}]
set strap [expr {$core_lx + $met4_offset + round(($trunk_x - $core_lx - $met4_offset) / $met4_pitch) * $met4_pitch}]
foreach clock {clk_core clk_cfg} side {-1 1} {
  set x [expr {$strap + $side * $met4_pitch / 2.0}]
  set x [expr {0.46 + round(($x - 0.46) / 0.92) * 0.92}]
  place_pin -pin_name $clock -layer $clock_pin_layer -location [list $x $die_uy] \
    -pin_size {0.6 2.0} -force_to_die_boundary
}
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}
set north_pins [concat [port_names s_axil_*] [port_names rst_*] [port_names scan_*]]
set corridor_margin 20.0
set_io_pin_constraint -pin_names [port_names s_axis_*] \
  -region left:[expr {$corridor_ly + $corridor_margin}]-[expr {$corridor_uy - $corridor_margin}]
set_io_pin_constraint -pin_names [port_names m_axis_*] \
  -region right:[expr {$corridor_ly + $corridor_margin}]-[expr {$corridor_uy - $corridor_margin}]
set_io_pin_constraint -pin_names $north_pins \
  -region top:[expr {$east_strip_lx + $corridor_margin}]-[expr {$core_ux - $corridor_margin}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Rows beside the macros are cut at the halo, and taps go into what is left
tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages over each west channel, beyond port 0's west-face pins. The
# channel mouth and the stretch beside those pins stay open for the address
# inverters, request registers and read-data registers.
set pin_low 1e9
set pin_high -1e9
foreach mterm [$macro_master getMTerms] {
  if {![string match {*0} [$mterm getName]] && ![string match {*0\[*} [$mterm getName]]} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMin] == 0} {
        set pin_low [expr {min($pin_low, [um [$box yMin]])}]
        set pin_high [expr {max($pin_high, [um [$box yMax]])}]
      }
    }
  }
}
puts [format "port 0 west-face pins from %.2f to %.2f um above the corridor face" $pin_low $pin_high]
set open_depth [expr {$pin_high + $port0_window_margin}]
set channel_lx $core_lx
foreach column $columns {
  set channel_ux [expr {$column - $macro_halo}]
  set north [odb::dbBlockage_create $block [dbu $channel_lx] [dbu [expr {$corridor_uy + $open_depth}]] \
    [dbu $channel_ux] [dbu $core_uy]]
  $north setSoft
  set south [odb::dbBlockage_create $block [dbu $channel_lx] [dbu $core_ly] \
    [dbu $channel_ux] [dbu [expr {$corridor_ly - $open_depth}]]]
  $south setSoft
  set channel_lx [expr {$column + $macro_width + $macro_halo}]
}

# One tie cell for each constant pin, beside it
set tie_library [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
repair_tie_fanout -separation 5 $tie_library/$tie_cell/LO
repair_tie_fanout -separation 5 $tie_library/$tie_cell/HI

write_db $out/orf.odb
