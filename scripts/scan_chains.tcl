# Table of the scan chains of a routed database: ports, clock, length, first and last register
# CHECK_DB=build/orf/final/orf.odb [SCAN_TABLE=file.rst] openroad -exit -no_init scripts/scan_chains.tcl
source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc signal_pins {inst io_type} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $io_type} {
      lappend pins $iterm
    }
  }
  return $pins
}

# A buffer, delay cell or clock buffer: one input and one output
proc single_stage {inst} {
  return [expr {[llength [signal_pins $inst INPUT]] == 1 && [llength [signal_pins $inst OUTPUT]] == 1}]
}

# The scan inputs and scan_out ports that a net reaches through buffers
proc chain_successors {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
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
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[single_stage $inst]} {
        set output [[lindex [signal_pins $inst OUTPUT] 0] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# The clock port behind a register, through the tree's buffers and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[string match *dlclkp* [[$driver getMaster] getName]]} {
        set next [[$driver findITerm CLK] getNet]
      } elseif {[single_stage $driver]} {
        set next [[lindex [signal_pins $driver INPUT] 0] getNet]
      }
    }
    set net $next
  }
  error "[$inst getName]: no clock port found behind its clock pin"
}

set rows {}
set total 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      error "chain $chain: net [$net getName] after [llength $flops] registers reaches [llength $next] scan inputs or outputs"
    }
    lassign [lindex $next 0] kind next
    if {$kind eq "port"} {
      if {[$next getName] ne "scan_out\[$chain\]"} {
        error "chain $chain ends at [$next getName]"
      }
      break
    }
    if {[info exists on_chain([$next getName])]} {
      error "chain $chain: [$next getName] is already on chain $on_chain([$next getName])"
    }
    set on_chain([$next getName]) $chain
    lappend flops $next
    set net [[$next findITerm Q] getNet]
  }
  if {![llength $flops]} {
    error "chain $chain has no register"
  }

  set clocks {}
  foreach inst $flops {
    dict incr clocks [clock_port $inst]
  }
  if {[dict size $clocks] != 1} {
    error "chain $chain mixes the clocks [dict keys $clocks]"
  }
  # Register names as the netlist gives them, without the database's escapes
  set first [string map {\\ ""} [[lindex $flops 0] getName]]
  set last [string map {\\ ""} [[lindex $flops end] getName]]
  lappend rows [list "scan_in\[$chain\]" "scan_out\[$chain\]" [dict keys $clocks] [llength $flops] $first $last]
  incr total [llength $flops]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
if {$total != $scan_flops} {
  error "$scan_flops scan registers, $total on the chains"
}

# The table, as reStructuredText
set lines [list ".. list-table::" "   :header-rows: 1" "" \
  "   * - input" "     - output" "     - clock" "     - length" "     - first register" "     - last register"]
foreach row $rows {
  lassign $row input output clock length first last
  lappend lines "   * - ``$input``" "     - ``$output``" "     - ``$clock``" "     - $length" \
    "     - ``$first``" "     - ``$last``"
}
set text [join $lines "\n"]
puts $text
puts "scan chains: [llength $rows] chains, $total registers, every scan register on a chain"
if {[info exists ::env(SCAN_TABLE)] && $::env(SCAN_TABLE) ne ""} {
  set file [open $::env(SCAN_TABLE) w]
  puts $file $text
  close $file
}
