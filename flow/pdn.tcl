# Power grid: met1 rails, met4 and met5 straps, met5 over the macros
source [file dirname [info script]]/common.tcl
set out $build/pdn
file mkdir $out
read_stage $build/floorplan/orf.odb
set block [ord::get_db_block]

# Supplies
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# Standard cell grid. The met5 straps run to the die edge, where the
# neighbouring grid abuts and the supply pins are placed.
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset $met5_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The core's met5 straps cross each macro and drop onto its met4 supply rings
define_pdn_grid -name macros -macro -cells $macro_cell -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen

# Supply pins at both ends of every met5 strap
set pin_length 3.4
set die [$block getDieArea]
set met5 [[ord::get_db_tech] findLayer met5]
foreach name [list $power_net $ground_net] {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set ends 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne $met5 || [$wire isVia]} {
        continue
      }
      foreach side {west east} {
        if {$side eq "west" && [$wire xMin] == [$die xMin]} {
          set x1 [$wire xMin]
          set x2 [expr {[$wire xMin] + [dbu $pin_length]}]
        } elseif {$side eq "east" && [$wire xMax] == [$die xMax]} {
          set x1 [expr {[$wire xMax] - [dbu $pin_length]}]
          set x2 [$wire xMax]
        } else {
          continue
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $met5 $x1 [$wire yMin] $x2 [$wire yMax]
        $pin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  puts "$name: $ends supply pins at met5 strap ends"
  if {$ends == 0} {
    error "$name has no met5 strap at the die edge"
  }
}

# Every supply pin of every instance on its net, and both grids whole
check_supplies

# Every macro's met4 supply ring reached by a via
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {vccd1 vssd1} {
    set iterm [$inst findITerm $pin]
    set rects {}
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] eq "met4"} {
        lappend rects $rect
      }
    }
    set vias 0
    foreach swire [[$iterm getNet] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        foreach rect $rects {
          if {[$wire xMax] > [$rect xMin] && [$wire xMin] < [$rect xMax]
              && [$wire yMax] > [$rect yMin] && [$wire yMin] < [$rect yMax]} {
            incr vias
          }
        }
      }
    }
    if {$vias == 0} {
      error "[$inst getName] $pin is not connected to the grid"
    }
  }
}

check_power_grid -floorplanning -net $power_net -error_file $out/$power_net.rpt
check_power_grid -floorplanning -net $ground_net -error_file $out/$ground_net.rpt

write_db $out/orf.odb
