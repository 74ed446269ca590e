# Global placement, timing-driven at the slow corner in func
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/report.tcl
set out $build/place
file mkdir $out
read_stage $build/scan/orf.odb
set block [ord::get_db_block]
read_timing
set_dont_use $dont_use

# Synthesis buffers go, and every port gets its own buffer. The buffers that
# the SRAM wrappers place ahead of their address inverters stay.
set address_buffers [get_cells -hierarchical *address_drivers*.buffer]
if {[llength $address_buffers] != 54} {
  error "[llength $address_buffers] SRAM address buffers, 54 expected"
}
set_dont_touch $address_buffers
remove_buffers
unset_dont_touch $address_buffers
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4

# Free site nearest to a point: rows by height, with the placed cells in each
set site_width [dbu 0.46]
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
proc free_site {x y width} {
  set best {}
  foreach row_y [dict keys $::segments] {
    if {abs($row_y - $y) > [dbu 12]} {
      continue
    }
    foreach segment [dict get $::segments $row_y] {
      lassign $segment row_lx row_ux orient
      for {set step 0} {$step < 60} {incr step} {
        foreach sign {1 -1} {
          set candidate [expr {$row_lx + (($x - $row_lx) / $::site_width + $sign * $step) * $::site_width}]
          if {$candidate < $row_lx || $candidate + $width > $row_ux} {
            continue
          }
          set clear 1
          if {[dict exists $::occupied $row_y]} {
            foreach cell [dict get $::occupied $row_y] {
              if {$candidate < [lindex $cell 1] && $candidate + $width > [lindex $cell 0]} {
                set clear 0
                break
              }
            }
          }
          set cost [expr {abs($candidate - $x) + abs($row_y - $y)}]
          if {$clear && ($best eq {} || $cost < [lindex $best 0])} {
            set best [list $cost $candidate $row_y $orient]
          }
        }
      }
    }
  }
  if {$best eq {}} {
    error "no free site near [um $x] [um $y]"
  }
  dict lappend ::occupied [lindex $best 2] [list [lindex $best 1] [expr {[lindex $best 1] + $width}]]
  return [lrange $best 1 end]
}

# Free site just outside a macro, facing one of its pins
proc site_at_pin {macro iterm inst} {
  set outline [$macro getBBox]
  set pin [$iterm getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set gap [dbu [expr {$::macro_halo + 0.5}]]
  set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]
  if {[$pin xMin] == [$outline xMin]} {
    set x [expr {[$outline xMin] - $gap - $width}]
  } elseif {[$pin yMin] == [$outline yMin]} {
    set y [expr {[$outline yMin] - $gap - $height}]
  } else {
    set y [expr {[$outline yMax] + $gap}]
  }
  return [free_site $x $y $width]
}

proc place_firm {inst site} {
  lassign $site x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Each address inverter is fixed on the free site nearest its macro pin, and
# no repair buffer goes between it and the pin
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {![string match addr0* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inverter [$driver getInst]
      place_firm $inverter [site_at_pin $macro $iterm $inverter]
      [$iterm getNet] setDoNotTouch 1

      # Its buffer goes beside it, and the address register beside the
      # buffer at full strength, for a sharp edge at the inverter's input
      lassign [$inverter getLocation] site_x site_y
      set sharp [[$inverter findITerm A] getNet]
      $sharp setDoNotTouch 1
      foreach source [$sharp getITerms] {
        if {![$source isOutputSignal]} {
          continue
        }
        set buffer [$source getInst]
        place_firm $buffer [free_site $site_x $site_y [[$buffer getMaster] getWidth]]
        lassign [$buffer getLocation] buffer_x buffer_y
        foreach register_pin [[[$buffer findITerm A] getNet] getITerms] {
          set register [$register_pin getInst]
          if {![$register_pin isOutputSignal] || [$register findITerm SCD] eq "NULL"} {
            continue
          }
          $register swapMaster [[ord::get_db] findMaster [regsub {_\d+$} [[$register getMaster] getName] _4]]
          place_firm $register [free_site $buffer_x $buffer_y [[$register getMaster] getWidth]]
        }
      }
    }
  }
}

# The read data pins may drive only 27.6 fF, so the gate that captures each
# bit is fixed at its pin. Left to the placer, one stood 70 um away.
set capture_gates 0
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {![string match dout0* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
        place_firm [$sink getInst] [site_at_pin $macro $iterm [$sink getInst]]
        incr capture_gates
      }
    }
  }
}
puts "read data: $capture_gates capture gates at the macro pins"

# One timing-driven repair, at half overflow, since each costs minutes here
check_constraints
global_placement -timing_driven -density $place_density -timing_driven_net_reweight_overflow {50}

check_supplies
estimate_parasitics -placement
report_placement $out/global.rpt

write_db $out/global.odb
