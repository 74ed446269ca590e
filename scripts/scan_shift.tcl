# Scan chains of a stitched database traced for their lengths, and its netlist for the shift bench
# SCAN_DB=build/orf/place/stitched.odb SCAN_WORK=dir [SCAN_CASE=edit.tcl] openroad -exit -no_init scripts/scan_shift.tcl
source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set work $::env(SCAN_WORK)

# Scan inputs and scan_out ports that a net reaches, directly or through buffers
proc chain_successors {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $iterm]
      } elseif {$pin eq "A" && [regexp {__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# Chains traced from scan_in[k] before any case is applied, so that a broken
# case netlist is caught by the simulation and not here
set traced 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      error "chain $chain: net [$net getName] after $length flops reaches [llength $next] scan inputs or outputs"
    }
    lassign [lindex $next 0] kind next
    if {$kind eq "port"} {
      if {[$next getName] ne "scan_out\[$chain\]"} {
        error "chain $chain ends at [$next getName]"
      }
      break
    }
    incr length
    set inst [$next getInst]
    if {[info exists on_chain([$inst getName])]} {
      error "chain $chain: [$inst getName] is already on chain $on_chain([$inst getName])"
    }
    set on_chain([$inst getName]) $chain
    set net [[$inst findITerm Q] getNet]
  }
  puts "chain $chain: $length flops traced"
  lappend lengths "+length$chain=$length"
  incr traced $length
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
if {$traced != $scan_flops} {
  error "$scan_flops scan flops, $traced on the chains"
}
puts "scan flops: $scan_flops, all on chains"

set file [open $work/lengths.txt w]
puts $file [join $lengths "\n"]
close $file

if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
  source $::env(SCAN_CASE)
}

# Verilog keeps nets and instances in one name space, so an instance that is
# named like a net (clock tree buffers are) gets a new name in this copy.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    set new_name ${name}_cell
    if {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
      error "no free name for instance $name"
    }
    $inst rename $new_name
    incr renamed
  }
}
if {$renamed > 0} {
  puts "renamed $renamed instances that share a name with a net"
}

# Taps, fillers and other cells without outputs stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] in {OUTPUT INOUT}} {
        incr outputs
      }
    }
    if {$outputs == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $work/orf_stitched.v
