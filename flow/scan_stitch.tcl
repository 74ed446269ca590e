# Scan stitching by placement: chains 0 to 6 on clk_core, chain 7 on clk_cfg
source [file dirname [info script]]/common.tcl
set out $build/place
read_stage $build/place/global.odb
set block [ord::get_db_block]

# Clock domain of a flop: its clock net traced back through clock gates and buffers
proc clock_port {inst} {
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
  error "[$inst getName]: clock does not come from a clock port"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Buffer between a scan port and the chain, placed inside the core next to the
# port for legalization to settle
proc port_buffer {name input output bterm} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [dbu 5])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [dbu 5])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# A synchroniser's first stage (D straight from an input port) travels with
# the stage it feeds, so that its output reaches that flop and nothing else.
proc driven_by_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match *buf_* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

set flops {}
set follower [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  lappend flops $inst
  if {[driven_by_port [[$inst findITerm D] getNet]]} {
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [[lindex $loads 0] getMTerm] ne "NULL" \
        && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
      dict set follower [$inst getName] [[lindex $loads 0] getInst]
    }
  }
}
set followers {}
foreach first [dict keys $follower] {
  lappend followers [[dict get $follower $first] getName]
  puts "synchroniser $first kept before [[dict get $follower $first] getName]"
}

# Units of one or two flops per clock domain
set domains [dict create]
foreach inst $flops {
  if {[$inst getName] in $followers} {
    continue
  }
  set port [clock_port $inst]
  set unit [list $inst]
  if {[dict exists $follower [$inst getName]]} {
    lappend unit [dict get $follower [$inst getName]]
  }
  dict lappend domains $port [concat [location $inst] [list $unit]]
}

# Chains per domain. The domain's flops are cut into columns of equal count
# from west to east, and each chain runs down the west half of its column and
# back up the east half, so that both of its ends lie in the north.
set chain_ports [dict create clk_core {0 1 2 3 4 5 6} clk_cfg [list $scan_chain_cfg]]
set stitched 0
foreach port [dict keys $domains] {
  if {![dict exists $chain_ports $port]} {
    error "flops on $port have no scan chain"
  }
  set units [lsort -real -index 0 [dict get $domains $port]]
  set chains [dict get $chain_ports $port]
  set count [llength $units]
  foreach chain $chains index [lsearch -all $chains *] {
    set first [expr {$count * $index / [llength $chains]}]
    set last [expr {$count * ($index + 1) / [llength $chains] - 1}]
    set column [lrange $units $first $last]
    set half [expr {[llength $column] / 2}]
    set down [lsort -real -decreasing -index 1 [lrange $column 0 [expr {$half - 1}]]]
    set up [lsort -real -increasing -index 1 [lrange $column $half end]]
    set order {}
    foreach entry [concat $down $up] {
      lappend order {*}[lindex $entry 2]
    }

    # scan_in[k], through every flop, to scan_out[k], with a buffer at each port
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block "scan_input_$chain"]
    port_buffer scan_input_buffer_$chain [$scan_in getNet] $previous $scan_in
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getName]"]
        [$inst findITerm Q] connect $previous
      }
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    set output [odb::dbNet_create $block "scan_output_$chain"]
    $scan_out connect $output
    port_buffer scan_output_buffer_$chain $previous $output $scan_out
    foreach iterm [$tied getITerms] {
      if {![string match *conb* [[[$iterm getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [[$iterm getInst] getName]"
      }
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
    puts "scan chain $chain on $port: [llength $order] flops"
    incr stitched [llength $order]
  }
}
if {$stitched != [llength $flops]} {
  error "[llength $flops] scan flops, $stitched stitched"
}

global_connect
write_db $out/stitched.odb
