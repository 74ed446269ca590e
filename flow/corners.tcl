# Slow and fast corners for the stages from the clock tree on
source [file dirname [info script]]/common.tcl

set fast_lib $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set typical_lib $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules [dict create \
  slow $rc_rules_dir/rules.openrcx.sky130A.max.calibre \
  fast $rc_rules_dir/rules.openrcx.sky130A.min.calibre \
  typical $rc_rules_dir/rules.openrcx.sky130A.nom.calibre]

# Estimates before extraction scale the nominal layer figures by the ratio of
# the kit's maximum and minimum extraction rules to its nominal ones (wire
# resistance 1.35 and 0.76, area and fringe capacitance about 1.05 and 0.88).
set corner_rc_scale {slow {1.35 1.05} fast {0.76 0.88}}

set clock_buffers {
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}
set diode_cell sky130_fd_sc_hd__diode_2
set hold_margin_ns 0.05

# The clock trunk: every net from a clock pin, through buffers and inverters,
# that drives no register clock pin. It ends at the clock gates, the macro
# clock pins and the leaf buffers.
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

proc trunk_nets {} {
  set block [ord::get_db_block]
  set trunks {}
  foreach clock {clk_core clk_cfg} {
    set pending [list [[$block findBTerm $clock] getNet]]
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
  return $trunks
}

# Double width and spacing on met4 and met5 for every trunk net. A net that
# has the rule already is left alone, since the global router takes a
# changed net as one to route again.
proc assign_trunk_rule {} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    create_ndr -name clock_trunk -width {met4 *2 met5 *2} -spacing {met4 *2 met5 *2}
    set rule [$block findNonDefaultRule clock_trunk]
  }
  set trunks [trunk_nets]
  foreach net $trunks {
    if {[$net getNonDefaultRule] ne $rule} {
      $net setNonDefaultRule $rule
    }
  }
  puts "trunk: [llength $trunks] nets at double width and spacing on met4 and met5"
}

# Trunks before global routing. The first global route kept every trunk on
# met4 and met5, and trunks that the later incremental passes routed again
# ended partly on met3. The cells on the trunks are therefore locked in
# place, so that legalising around repair buffers moves none of their pins.
proc hold_trunks {} {
  assign_trunk_rule
  set locked 0
  foreach net [trunk_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "LOCKED"} {
        $inst setPlacementStatus LOCKED
        incr locked
      }
    }
  }
  puts "trunk: $locked cells on the trunks locked in place"
}

proc read_corners {path} {
  read_db $path
  define_corners slow fast
  read_liberty -corner slow $::slow_lib
  read_liberty -corner slow $::macro_flow_lib
  read_liberty -corner fast $::fast_lib
  read_liberty -corner fast $::macro_flow_lib
}

# Functional constraints, then each corner's wire estimate
proc read_corner_timing {} {
  read_timing
  foreach {corner scale} $::corner_rc_scale {
    lassign $scale resistance capacitance
    foreach {layer values} $::layer_rc {
      set_layer_rc -corner $corner -layer $layer \
        -resistance [expr {$resistance * [lindex $values 0]}] \
        -capacitance [expr {$capacitance * [lindex $values 1]}]
    }
  }
}

# Hold with the scan enable and the reset bypass free, so that the scan
# paths (Q to SCD) are repaired too. A second mode in the same session can't
# be undone, because OpenSTA keeps an input delay that has a reference pin.
proc repair_hold {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_timing -hold -hold_margin $::hold_margin_ns -max_utilization $::utilization_max_pct
  read_corner_timing
}

proc report_corners {path} {
  set report [open $path w]
  foreach corner {slow fast} {
    puts $report [format "%-5s setup wns %.3f ns tns %.3f ns, hold wns %.3f ns tns %.3f ns" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  close $report
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $path.setup
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 3 > $path.hold
  report_check_types -max_slew -max_capacitance -violators > $path.electrical
  puts [exec cat $path]
}
