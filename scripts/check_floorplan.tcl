# Floorplan and scan check of a placed database against the flow settings
# CHECK_DB=build/orf/place/global.odb [CHECK_CASE=edit.tcl] openroad -exit -no_init scripts/check_floorplan.tcl
source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set failures 0
set passes 0
proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passes
  } else {
    incr ::failures
    puts "FAIL: $message"
  }
}

proc um {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# Utilization and aspect ratio, fill left out
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set utilization [expr {100.0 * $area / $core_area}]
set aspect [expr {($core_ux - $core_lx) / ($core_uy - $core_ly)}]
puts [format "utilization %.1f%%, aspect ratio %.3f" $utilization $aspect]
expect {$utilization >= $utilization_pct - 1.0 && $utilization <= $utilization_max_pct} \
  [format "utilization %.1f%% outside %.0f to %.0f%%" $utilization $utilization_pct $utilization_max_pct]
expect {abs($aspect - $aspect_ratio) <= 0.03} [format "aspect ratio %.3f, planned %.2f" $aspect $aspect_ratio]

# Macros: pair k in the k-th column, angle north in R0, range south in MX,
# both flush with the core edge
expect {[llength $macros] == 6} "[llength $macros] macros, 6 planned"
set columns {}
foreach pair {0 1 2} {
  foreach pattern $macro_patterns orient {R0 MX} {
    set name_pattern [string map [list %d $pair] $pattern]
    set found {}
    foreach inst $macros {
      if {[string match $name_pattern [string map {\\ {}} [$inst getName]]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      expect 0 "pair $pair: [llength $found] macros match $name_pattern"
      continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    expect {[$inst getOrient] eq $orient} "[$inst getName] in [$inst getOrient], planned $orient"
    expect {[$inst getPlacementStatus] in {FIRM LOCKED}} "[$inst getName] is not fixed"
    if {$orient eq "R0"} {
      expect {[um [$box yMax]] == $core_uy} "[$inst getName] is not flush with the north core edge"
    } else {
      expect {[um [$box yMin]] == $core_ly} "[$inst getName] is not flush with the south core edge"
    }
    dict lappend columns $pair [list [um [$box xMin]] [um [$box xMax]]]
  }
}

# Channels west of every pair, and the trunk channel between pairs 1 and 2
set previous_ux $core_lx
foreach pair {0 1 2} channel [list $west_channel $west_channel $trunk_channel] {
  if {![dict exists $columns $pair] || [llength [dict get $columns $pair]] != 2} {
    continue
  }
  lassign [dict get $columns $pair] north south
  expect {[lindex $north 0] == [lindex $south 0]} "pair $pair: its two macros are not one column"
  set width [expr {[lindex $north 0] - $previous_ux}]
  expect {$width >= $channel} [format "channel west of pair %d is %.1f um, at least %.0f planned" $pair $width $channel]
  set previous_ux [lindex $north 1]
}
set east_strip_lx $previous_ux

# Keep-outs: no row within a macro's halo, and a soft blockage over every
# channel beyond the port-0 pins
set halo_dbu [expr {round($macro_halo * [$block getDbUnitsPerMicron]) - 1}]
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo_dbu && [$box xMin] < [$keepout xMax] + $halo_dbu
        && [$box yMax] > [$keepout yMin] - $halo_dbu && [$box yMin] < [$keepout yMax] + $halo_dbu} {
      incr intruders
      if {$intruders <= 5} {
        puts "  row [$row getName] reaches into the halo of [$macro getName]"
      }
    }
  }
}
expect {$intruders == 0} "$intruders rows within a macro halo"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
expect {$soft >= 6} "$soft soft blockages over the channels, 6 planned"

# Address inverters at the macro pins
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {![string match {addr0*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    set pin_name "[$macro getName]/[[$iterm getMTerm] getName]"
    if {$driver eq {} || ![regexp {clkinv_(8|16)$} [[$driver getMaster] getName]]} {
      set kind [expr {$driver eq {} ? "nothing" : [[$driver getMaster] getName]}]
      expect 0 "$pin_name is driven by $kind, not by a clkinv_8 or clkinv_16"
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set box [$driver getBBox]
    set distance [expr {abs([um $pin_x] - [um [expr {([$box xMin] + [$box xMax]) / 2}]]) \
      + abs([um $pin_y] - [um [expr {([$box yMin] + [$box yMax]) / 2}]])}]
    expect {$distance <= $address_driver_distance} \
      [format "%s: its inverter is %.1f um away, at most %.0f planned" $pin_name $distance $address_driver_distance]

    # The inverter's input comes from a buffer beside it, for a sharp edge
    set feeder {}
    foreach other [[[$driver findITerm A] getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set feeder [$other getInst]
      }
    }
    if {$feeder eq {} || ![regexp {__buf_(12|16)$} [[$feeder getMaster] getName]]} {
      set kind [expr {$feeder eq {} ? "nothing" : [[$feeder getMaster] getName]}]
      expect 0 "$pin_name: its inverter is fed by $kind, not by a buf_12 or buf_16"
      continue
    }
    set feeder_box [$feeder getBBox]
    set gap [expr {abs([um [expr {[$feeder_box xMin] + [$feeder_box xMax] - [$box xMin] - [$box xMax]}]] / 2.0) \
      + abs([um [expr {[$feeder_box yMin] + [$feeder_box yMax] - [$box yMin] - [$box yMax]}]] / 2.0)}]
    expect {$gap <= $address_driver_distance} \
      [format "%s: its inverter's buffer is %.1f um away, at most %.0f planned" $pin_name $gap $address_driver_distance]
  }
}

# Pin sides
proc pin_box {bterm} {
  set box [$bterm getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
set trunk_lx [lindex [dict get $columns 1] 0 1]
set trunk_ux [lindex [dict get $columns 2] 0 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_box $bterm] lx ly ux uy
  if {[string match s_axis_* $name]} {
    expect {$lx == 0 && $ly >= $core_ly && $uy <= $core_uy} "$name is not on the west edge"
  } elseif {[string match m_axis_* $name]} {
    expect {$ux == $die_ux && $ly >= $core_ly && $uy <= $core_uy} "$name is not on the east edge"
  } elseif {[string match clk_* $name]} {
    expect {$uy == $die_uy && $lx >= $trunk_lx && $ux <= $trunk_ux} "$name is not on the north edge above the trunk channel"
  } elseif {[regexp {^(s_axil_|rst_|scan_)} $name]} {
    expect {$uy == $die_uy && $lx >= $east_strip_lx} "$name is not on the north edge in the east strip"
  } else {
    expect 0 "$name belongs to no planned pin group"
  }
}

# Routing layers: signals from met1 to met4, and no signal pin above
expect {$signal_layers eq {met1 met4}} "signal layers are $signal_layers, met1 to met4 planned"
set top_signal [[[ord::get_db_tech] findLayer met4] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      expect {[[$box getTechLayer] getRoutingLevel] <= $top_signal} "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
    }
  }
}

# Scan: every flop is a scan flop, and stitched chains run from scan_in[k] to scan_out[k]
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__s?e?df} $master]} {
    if {[regexp {^sky130_fd_sc_hd__se?df} $master]} {
      lappend scan_flops $inst
    } else {
      incr plain
      if {$plain <= 5} {
        puts "  [$inst getName] is a $master"
      }
    }
  }
}
expect {$plain == 0} "$plain flops are not scan flops"

# Scan pins reached from a net through buffers: {pin instance} pairs
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend loads [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin in {SCD SCE}} {
        lappend loads [list $pin $inst]
      } elseif {[regexp {__(buf|clkbuf|dlygate4sd\d)_\d+$} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $loads
}

# Clock port of a flop, traced back through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] && [regexp {dlclkp|clkbuf|__buf_} $master]} {
        set next [[[$iterm getInst] findITerm [expr {[string match *dlclkp* $master] ? "CLK" : "A"}]] getNet]
      }
    }
    set net $next
  }
  return {}
}

set enabled 0
foreach load [scan_loads [[$block findBTerm scan_en] getNet]] {
  if {[lindex $load 0] eq "SCE" && [regexp {__se?df} [[[lindex $load 1] getMaster] getName]]} {
    incr enabled
  }
}
expect {$enabled == [llength $scan_flops]} "[llength $scan_flops] scan flops, $enabled enabled by scan_en"

set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  puts "scan chains are not stitched yet"
} else {
  set reached 0
  set mixed 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end {}
    while {$length <= [llength $scan_flops]} {
      set next {}
      set ports {}
      foreach load [scan_loads $net] {
        lassign $load pin object
        if {$pin eq "SCD"} {
          lappend next $object
        } elseif {$pin eq "port"} {
          lappend ports $object
        }
      }
      if {[llength $next] != 1} {
        set end $ports
        break
      }
      incr length
      set domain [expr {$chain == $scan_chain_cfg ? "clk_cfg" : "clk_core"}]
      if {[clock_root [lindex $next 0]] ne $domain} {
        incr mixed
      }
      set net [[[lindex $next 0] findITerm Q] getNet]
    }
    expect {"scan_out\[$chain\]" in $end} \
      "scan chain $chain ends after $length flops without reaching scan_out\[$chain\]"
    incr reached $length
    puts "scan chain $chain: $length flops"
  }
  expect {$reached == [llength $scan_flops]} "[llength $scan_flops] scan flops, $reached on the chains"
  expect {$mixed == 0} "$mixed flops on a chain of the other clock"
}

puts "floorplan check: $passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
