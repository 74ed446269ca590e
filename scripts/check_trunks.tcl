# Clock trunk layers and widths on the routed database
# CHECK_DB=build/orf/final/orf.odb [CHECK_CASE=edit.tcl] openroad -exit -no_init scripts/check_trunks.tcl
# CHECK_GUIDES=1 judges the global route's guides instead of the wires, and the rule in place of the width.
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
# pin access. A guide covers whole tiles, so for guides it is two.
set access_distance [expr {round($routing_tile * $units)}]
set lower_layers {met1 met2 met3}
set trunk_layers {met4 met5}

source [file join [file dirname [info script]] trunk_nets.tcl]
set trunks [trunk_nets $block $clock_ports]

# A wire is pin access only if it lies wholly within that distance of a pin
proc near_pin {box pins distance} {
  foreach pin $pins {
    if {[$box xMin] >= [$pin xMin] - $distance && [$box xMax] <= [$pin xMax] + $distance
        && [$box yMin] >= [$pin yMin] - $distance && [$box yMax] <= [$pin yMax] + $distance} {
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

set guides [expr {[info exists ::env(CHECK_GUIDES)] && $::env(CHECK_GUIDES) eq "1"}]
set lengths [dict create]
foreach net $trunks {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }

  # Guides: layers only, since a guide is a routing tile. The width comes
  # from the net's rule, which must double met4 and met5. Wires that a net
  # has already are judged as well.
  if {$guides} {
    if {[llength [$net getGuides]] == 0} {
      report_wire "trunk net [$net getName] has no guides"
      continue
    }
    set rule [$net getNonDefaultRule]
    foreach layer $trunk_layers {
      set tech_layer [$tech findLayer $layer]
      set rule_layer [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $tech_layer]}]
      if {$rule_layer eq "NULL" || [$rule_layer getWidth] < 2 * [$tech_layer getWidth]} {
        report_wire "trunk net [$net getName] at single width on $layer, no double-width rule"
      }
    }
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      set box [$guide getBox]
      dict incr lengths $layer [expr {round(max([$box dx], [$box dy]) / double($units))}]
      if {$layer in $lower_layers && ![near_pin $box $pins [expr {2 * $access_distance}]]} {
        report_wire [format "trunk net %s guide on %s %.2f %.2f to %.2f %.2f, beyond pin access" [$net getName] \
          $layer [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
          [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
      }
    }
    if {[$net getWire] eq "NULL"} {
      continue
    }
  }

  set wire [$net getWire]
  if {$wire eq "NULL"} {
    report_wire "trunk net [$net getName] is not routed"
    continue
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
    if {$layer in $lower_layers && ![near_pin $box $pins $access_distance]} {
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
if {$guides} {
  puts "check_trunks: every trunk guide is on met4 or met5 beyond pin access, and every trunk has the double-width rule"
} else {
  puts "check_trunks: every trunk wire is on met4 or met5 at double width, beyond pin access"
}
