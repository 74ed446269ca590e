# Clock trunk layers and widths on the routed database
# CHECK_DB=build/orf/final/orf.odb [CHECK_CASE=edit.tcl] openroad -exit -no_init scripts/check_trunks.tcl
source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set clock_ports {clk_core clk_cfg}
set units [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

# Wires on met1 to met3 within one routing tile of a pin of their net are
# pin access
set access_distance [expr {round($routing_tile * $units)}]
set lower_layers {met1 met2 met3}
set trunk_layers {met4 met5}

# Buffers, inverters and delay cells: one signal input, one output
proc tree_cell {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# A net that reaches a register clock pin is a leaf net
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![tree_cell $inst] && ![[$inst getMaster] isBlock]
        && ![string match *dlclkp* [[$inst getMaster] getName]] && ![diode $inst]} {
      return 1
    }
  }
  return 0
}

# Antenna diodes have an input and no output
proc diode {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return 0
    }
  }
  return 1
}

# Trunk nets: from each clock pin through buffers and inverters, down to the
# clock gates, the macro clock pins and the roots of the leaf clusters
set trunks {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    puts "FAIL: no clock port $port"
    exit 1
  }
  set pending [list [$bterm getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[drives_registers $net]} {
      continue
    }
    lappend trunks $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [tree_cell [$iterm getInst]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
}

proc near_pin {box pins} {
  foreach pin $pins {
    set dx [expr {max([$pin xMin] - [$box xMax], [$box xMin] - [$pin xMax], 0)}]
    set dy [expr {max([$pin yMin] - [$box yMax], [$box yMin] - [$pin yMax], 0)}]
    if {max($dx, $dy) <= $::access_distance} {
      return 1
    }
  }
  return 0
}

set failures 0
proc report_wire {message} {
  incr ::failures
  if {$::failures <= 500} {
    puts "FAIL: $message"
  }
}

set lengths [dict create]
foreach net $trunks {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    report_wire "trunk net [$net getName] is not routed"
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
  while {[$paths getNextShape $path_shape]} {
    set shape [$path_shape cget -shape]
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set box [$shape getBox]
    set width [expr {min([$box dx], [$box dy])}]
    set length [expr {max([$box dx], [$box dy]) / double($units)}]
    dict incr lengths $layer [expr {round($length)}]
    set place [format "%s %.2f %.2f to %.2f %.2f" $layer [expr {[$box xMin] / double($units)}] \
      [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
    if {$layer in $lower_layers && ![near_pin $box $pins]} {
      report_wire "trunk net [$net getName] on $place, beyond pin access"
    } elseif {$layer in $trunk_layers && $width < 2 * [[$tech findLayer $layer] getWidth]} {
      report_wire [format "trunk net %s at single width (%.2f um) on %s" [$net getName] \
        [expr {$width / double($units)}] $place]
    }
  }
  }
}

puts "[llength $trunks] trunk nets"
foreach layer [lsort [dict keys $lengths]] {
  puts [format "  %s %d um" $layer [dict get $lengths $layer]]
}
if {$failures > 0} {
  puts "check_trunks: $failures trunk wires on the wrong layer or width"
  exit 1
}
puts "check_trunks: every trunk wire is on met4 or met5 at double width, beyond pin access"
