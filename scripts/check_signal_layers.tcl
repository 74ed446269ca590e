# Signal layers on the routed database: signals on met1 to met4, so no wire
# or via of a net other than a clock trunk or a supply may reach met5
# (requirements, Layers; specification, Floorplan)
# CHECK_DB=build/orf/final/orf.odb [CHECK_CASE=edit.tcl] openroad -exit -no_init scripts/check_signal_layers.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
source [file join [file dirname [info script]] trunk_nets.tcl]
set units [$block getDbUnitsPerMicron]
set top_layer met5

set trunks [dict create]
foreach net [trunk_nets $block {clk_core clk_cfg}] {
  dict set trunks [$net getName] 1
}
if {[dict size $trunks] == 0} {
  puts "FAIL: no clock trunk net found"
  exit 1
}

set failures 0
proc report_shape {net what layer box} {
  incr ::failures
  if {$::failures <= 200} {
    puts [format "FAIL: net %s has a %s on %s at %.2f %.2f to %.2f %.2f" $net $what $layer \
      [expr {[$box xMin] / double($::units)}] [expr {[$box yMin] / double($::units)}] \
      [expr {[$box xMax] / double($::units)}] [expr {[$box yMax] / double($::units)}]]
  }
}

# The layers a via shape touches
proc via_layers {shape} {
  set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set checked 0
set routed 0
set lengths [dict create]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $trunks $name]} {
    continue
  }
  incr checked
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set box [$sbox getBox]
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        if {[[$via getTopLayer] getName] eq $top_layer} {
          report_shape $name "special via" $top_layer $box
        }
      } elseif {[[$sbox getTechLayer] getName] eq $top_layer} {
        report_shape $name "special wire" $top_layer [$sbox getBox]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        if {$top_layer in [via_layers $shape]} {
          report_shape $name via $top_layer $box
        }
        continue
      }
      set layer [[$shape getTechLayer] getName]
      dict incr lengths $layer [expr {round(max([$box dx], [$box dy]) / double($units))}]
      if {$layer eq $top_layer} {
        report_shape $name wire $layer $box
      }
    }
  }
}

puts "$checked nets other than clock trunks and supplies, $routed of them with wires; [dict size $trunks] trunk nets left out"
foreach layer [lsort [dict keys $lengths]] {
  puts [format "  %s %d um" $layer [dict get $lengths $layer]]
}
if {$routed == 0} {
  puts "FAIL: no routed signal net in $::env(CHECK_DB)"
  exit 1
}
if {$failures > 0} {
  puts "check_signal_layers: $failures wires or vias of signal nets on $top_layer"
  exit 1
}
puts "check_signal_layers: every wire of a net other than a clock trunk or a supply is on met1 to met4"
