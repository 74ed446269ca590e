# Trunk wire figures of a finished build against those the tree and trunk stages count
# BUILD_DIR=build/orf NUM_THREADS=4 PDK_ROOT=/opt/pdk openroad -exit -no_init scripts/trunk_calibration.tcl
# CALIBRATION_CORNER=typical reads the typical SPEFs instead of the slow ones. CALIBRATION_TRUNK_SPEF and
# CALIBRATION_FINAL_SPEF name other files.
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/corners.tcl

proc fail {message} {
  puts "trunk_calibration: FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Total capacitance of each net in a SPEF, in pF, by net name. Only the name
# map and the *D_NET lines are read.
proc spef_caps {path} {
  if {![file exists $path]} {
    fail "no SPEF $path"
  }
  set file [open $path]
  set names [dict create]
  set caps [dict create]
  set scale {}
  set section {}
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[string match {\*D_NET*} $line]} {
      set section net
      if {![regexp {^\*D_NET\s+(\S+)\s+([0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?)\s*$} $line -> name total]} {
        fail "unparsed *D_NET line $number of $path: $line"
      }
      if {$scale eq ""} {
        fail "*D_NET line $number of $path comes before any *C_UNIT"
      }
      if {[regexp {^\*[0-9]+$} $name]} {
        if {![dict exists $names $name]} {
          fail "unparsed *D_NET line $number of $path: $name is not in the name map"
        }
        set name [dict get $names $name]
      }
      dict set caps [regsub -all {\\(.)} $name {\1}] [expr {$scale * $total}]
    } elseif {[regexp {^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$} $line -> value unit]} {
      set scale [expr {$value * ($unit eq "FF" ? 0.001 : 1.0)}]
    } elseif {[string match {\*NAME_MAP*} $line]} {
      set section map
    } elseif {$section eq "map" && [regexp {^(\*[0-9]+)\s+(\S+)\s*$} $line -> index name]} {
      dict set names $index $name
    } elseif {[string match {\*[A-Z]*} $line]} {
      set section other
    }
  }
  close $file
  puts [format "parasitics: %d nets in %s" [dict size $caps] $path]
  return $caps
}

# The SPEFs come first, so that a bad file is reported without the database
set corner [setting CALIBRATION_CORNER slow]
set trunk_spef [setting CALIBRATION_TRUNK_SPEF $build/trunks/orf_$corner.spef]
set final_spef [setting CALIBRATION_FINAL_SPEF $build/final/orf_$corner.spef]
set trunk_caps [spef_caps $trunk_spef]
set final_caps [spef_caps $final_spef]

set final_db $build/final/orf.odb
if {![file exists $final_db]} {
  fail "no database $final_db"
}
read_db $final_db
set block [ord::get_db_block]

# The tree stage's length estimate, wire figures and trunk buffer, evaluated
# from its own script so that the two cannot drift apart. The rest of that
# script builds the tree and is skipped.
set wanted {
  {proc center} {proc wire_length} {proc spanning_length}
  {set trunk_wire} {set root_wire} {set buffer_master}
}
set file [open $flow_dir/cts.tcl]
set command {}
set found {}
foreach line [split [read $file] \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^(proc|set) (\S+) } $command -> keyword name] && [list $keyword $name] in $wanted} {
    eval $command
    lappend found [list $keyword $name]
  }
  set command {}
}
close $file
foreach item $wanted {
  if {$item ni $found} {
    fail "flow/cts.tcl has no top-level [join $item]"
  }
}

set file [open $flow_dir/trunk_route.tcl]
set text [read $file]
close $file
if {![regexp -line {^\s*set routed_factor (\S+)$} $text -> routed_factor]} {
  fail "flow/trunk_route.tcl sets no routed_factor"
}

set nets [trunk_nets]
if {[llength $nets] == 0} {
  fail "no trunk nets in $final_db"
}

# A macro clock pin or a port stands at its own shape rather than at the
# centre of its instance
proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each trunk net at the tree stage's estimate. Its antenna diodes are left
# out, because the trunk stage adds them beside the sinks after the tree has
# been sized. The tree counts the root at the root figure on its Steiner
# length, and every net it drives from a trunk buffer at the trunk figure on
# the longer of the Steiner length and the spanning tree. Other trunk nets
# (the clock ports, the clk_cfg delay buffers and the macro buffers) are
# listed but enter no figure.
puts [format "%-40s %-5s %4s %9s %9s %9s %6s %9s" net kind pins length_um trunk_pf final_pf ratio pf_per_um]
set rows {}
foreach net $nets {
  set name [$net getName]
  set driver {}
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![$iterm isInputSignal] || [diode [$iterm getInst]]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend points [box_center [$iterm getBBox]]
    } else {
      lappend points [center $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend points [box_center [$bterm getBBox]]
  }
  set kind other
  if {$driver ne "" && [string match clock_root_* [$driver getName]]} {
    set kind root
  } elseif {$driver ne "" && [$driver getMaster] eq $buffer_master} {
    set kind trunk
  }
  set wire [expr {$kind eq "root" ? $root_wire : $trunk_wire}]
  set length [wire_length $points [lindex $wire 1] [expr {$kind ne "root"}]]

  foreach {stage caps spef} [list trunk-stage $trunk_caps $trunk_spef final $final_caps $final_spef] {
    if {![dict exists $caps $name]} {
      fail "trunk net $name is missing from the $stage SPEF $spef"
    }
  }
  set trunk_cap [dict get $trunk_caps $name]
  set final_cap [dict get $final_caps $name]
  if {$trunk_cap <= 0.0 || $length <= 0.0} {
    fail "trunk net $name has no trunk-stage capacitance or no length ($trunk_cap pF, $length um)"
  }
  set ratio [expr {$final_cap / $trunk_cap}]
  set per_um [expr {$final_cap / $length}]
  puts [format "%-40s %-5s %4d %9.1f %9.5f %9.5f %6.3f %9.6f" $name $kind [llength $points] $length \
    $trunk_cap $final_cap $ratio $per_um]
  lappend rows [list $name $kind $ratio $per_um]
}

# Nearest rank: the smallest value that at least the share of values stay at
# or under
proc rank {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {max(0, int(ceil($share * [llength $sorted])) - 1)}]]
}

proc change {measured flow} {
  set percent [expr {100.0 * ($measured - $flow) / $flow}]
  if {abs($percent) < 0.05} {
    return "the same"
  }
  return [format "%s by %.1f%%" [expr {$percent > 0 ? "higher" : "lower"}] [expr {abs($percent)}]]
}

set sized [lmap row $rows {expr {[lindex $row 1] ne "other" ? $row : [continue]}}]
set trunks [lmap row $rows {expr {[lindex $row 1] eq "trunk" ? $row : [continue]}}]
set roots [lmap row $rows {expr {[lindex $row 1] eq "root" ? $row : [continue]}}]
if {[llength $trunks] == 0 || [llength $roots] == 0} {
  fail "[llength $trunks] trunk-buffer nets and [llength $roots] roots among the [llength $rows] trunk nets"
}
set ratios [lmap row $sized {lindex $row 2}]
set per_ums [lmap row $trunks {lindex $row 3}]
set trunk_figure [lindex $trunk_wire 0]
set root_figure [lindex $root_wire 0]
set ratio_90 [rank $ratios 0.90]
set per_um_97 [rank $per_ums 0.97]

puts ""
puts "parasitics: $corner corner, trunk stage $trunk_spef, final $final_spef"
puts [format "nets: %d trunk nets, %d from trunk buffers, %d roots, %d others left out" [llength $rows] \
  [llength $trunks] [llength $roots] [expr {[llength $rows] - [llength $sized]}]]
puts [format "ratio final/trunk stage over %d trunk-buffer nets and roots: median %.3f, 90th percentile %.3f, max %.3f" \
  [llength $ratios] [rank $ratios 0.5] $ratio_90 [rank $ratios 1.0]]
puts [format "final pF/um over %d trunk-buffer nets: median %.6f, 97%% stay under %.6f, max %.6f" \
  [llength $per_ums] [rank $per_ums 0.5] $per_um_97 [rank $per_ums 1.0]]
foreach row $roots {
  puts [format "root %s: %.6f pF/um" [lindex $row 0] [lindex $row 3]]
}
puts [format "against the flow: trunk_wire %.6f, measured %.6f, %s, %d of %d nets over it" $trunk_figure $per_um_97 \
  [change $per_um_97 $trunk_figure] [llength [lmap value $per_ums {expr {$value > $trunk_figure ? 1 : [continue]}}]] \
  [llength $per_ums]]
puts [format "against the flow: routed_factor %.3f, measured %.3f at the 90th percentile, %s, %d of %d nets over it" \
  $routed_factor $ratio_90 [change $ratio_90 $routed_factor] \
  [llength [lmap value $ratios {expr {$value > $routed_factor ? 1 : [continue]}}]] [llength $ratios]]
foreach row $roots {
  puts [format "against the flow: root_wire %.6f, measured %.6f on %s, %s" $root_figure [lindex $row 3] \
    [lindex $row 0] [change [lindex $row 3] $root_figure]]
}
