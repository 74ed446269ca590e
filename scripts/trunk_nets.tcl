# Clock trunk nets of a database, shared by the trunk and signal-layer checks:
# from each clock pin through buffers and inverters, down to the clock gates,
# the macro clock pins and the roots of the leaf clusters.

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

# The trunk nets of the block; a missing clock port fails the calling check
proc trunk_nets {block clock_ports} {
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
  return $trunks
}
