# Fill, final checks, the final views, parasitics at each corner and the GDS
source [file dirname [info script]]/corners.tcl
set out $build/final
file mkdir $out
read_corners $build/eco/eco.odb
set block [ord::get_db_block]

# The GDS takes its layer map and DEF reader from the ORFS install, which is
# looked for before any work is done
if {[info exists ::env(FLOW_HOME)] && $::env(FLOW_HOME) ne ""} {
  set flow_home $::env(FLOW_HOME)
} else {
  set flow_home /opt/orfs/flow
}
set platform_technology $flow_home/platforms/sky130hd/sky130hd.lyt
set def_reader $flow_home/util/def2stream.py
foreach path [list $platform_technology $def_reader] {
  if {![file readable $path]} {
    error "finish: $path not found; set FLOW_HOME to the flow folder of an ORFS install"
  }
}

# Same-net gaps on the trunks. The trunk router can end two branches of one
# trunk on either side of a sink's via, closer than the layer's spacing (1.40
# um on met5 against 1.6 um). The router allows such a gap within one net, and
# its checker and the DRC deck do not, so a piece of the trunk's own wire,
# at its rule's width, now spans each gap between two segments in line.
set bridged 0
foreach net [trunk_nets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set segments {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        set box [$shape getBox]
        lappend segments [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set gaps {}
  for {set first 0} {$first < [llength $segments]} {incr first} {
    lassign [lindex $segments $first] layer ax0 ay0 ax1 ay1
    for {set second [expr {$first + 1}]} {$second < [llength $segments]} {incr second} {
      lassign [lindex $segments $second] other bx0 by0 bx1 by1
      if {$other ne $layer} {
        continue
      }
      set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
      if {$gap_x > 0 && $gap_x < [$layer getSpacing] && $ay0 == $by0 && $ay1 == $by1} {
        set y [expr {($ay0 + $ay1) / 2}]
        lappend gaps [list $layer $gap_x [expr {min($ax1, $bx1)}] $y [expr {max($ax0, $bx0)}] $y]
      } elseif {$gap_y > 0 && $gap_y < [$layer getSpacing] && $ax0 == $bx0 && $ax1 == $bx1} {
        set x [expr {($ax0 + $ax1) / 2}]
        lappend gaps [list $layer $gap_y $x [expr {min($ay1, $by1)}] $x [expr {max($ay0, $by0)}]]
      } elseif {max($gap_x, $gap_y) > 0 && max($gap_x, $gap_y) < [$layer getSpacing] && min($gap_x, $gap_y) < 0} {
        puts [format "finish: %.2f um gap on %s of %s between segments out of line, left to the checks" \
          [um [expr {max($gap_x, $gap_y)}]] [$layer getName] [$net getName]]
      }
    }
  }
  if {![llength $gaps]} {
    continue
  }
  set rule [$net getNonDefaultRule]
  set encoder [odb::dbWireEncoder]
  $encoder append $wire
  foreach gap $gaps {
    lassign $gap layer length x0 y0 x1 y1
    if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
      $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
    } else {
      $encoder newPath $layer ROUTED
    }
    $encoder addPoint $x0 $y0
    $encoder addPoint $x1 $y1
    incr bridged
    puts [format "finish: %.2f um gap on %s of %s bridged from %.2f %.2f to %.2f %.2f" [um $length] \
      [$layer getName] [$net getName] [um $x0] [um $y0] [um $x1] [um $y1]]
  }
  $encoder end
}
puts "finish: $bridged same-net gaps on the trunks bridged"

# Fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_supplies
check_placement -verbose
check_power_grid -net $power_net -error_file $out/$power_net.rpt
check_power_grid -net $ground_net -error_file $out/$ground_net.rpt
check_antennas -report_file $out/antenna.rpt

# Views, written before extraction, which drops the router's patches
write_db $out/orf.odb
write_def $out/orf.def
write_verilog $out/orf.v

# Parasitics by the kit's extraction rules, maximum for the slow corner,
# minimum for the fast one and nominal for the typical one
define_process_corner -ext_model_index 0 X
foreach corner {slow fast typical} {
  extract_parasitics -ext_model_file [dict get $rc_rules $corner]
  write_spef $out/orf_$corner.spef
}
set ::clock_tree_built 1
read_corner_timing
read_spef -corner slow $out/orf_slow.spef
read_spef -corner fast $out/orf_fast.spef
report_corners $out/final.rpt

# GDS. KLayout looks for a technology's LEF files beside the DEF, so its
# run-time copy names them by full path, or the vias go missing with only a
# warning.
set technology [open $platform_technology]
set text [read $technology]
close $technology
set lef_files ""
foreach lef [list $tech_lef $cell_lef $macro_lef] {
  append lef_files "<lef-files>$lef</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $text $lef_files text
set technology [open $out/orf.lyt w]
puts -nonewline $technology $text
close $technology
set cell_gds $kit_dir/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
set macro_gds $kit_dir/sky130_sram_macros/gds/$macro_cell.gds
exec klayout -zz -rd design_name=$top -rd in_def=$out/orf.def -rd "in_files=$cell_gds $macro_gds" \
  -rd seal_file= -rd out_file=$out/orf.gds -rd tech_file=$out/orf.lyt -rd layer_map= \
  -rm $def_reader >@ stdout 2>@ stderr
