# Hand-off views of the routed block, one corner or one mode a session
source [file dirname [info script]]/corners.tcl
set out $build/handoff
file mkdir $out
read_db $build/final/orf.odb
set block [ord::get_db_block]

# A first line that names the generator, in each format's comment
proc add_header {path header} {
  set file [open $path]
  set text [read $file]
  close $file
  set file [open $path w]
  puts $file $header
  puts -nonewline $file $text
  close $file
}

# The block's own constraints of one mode, derates included, written at the
# slow corner so that each port budget names the register clock pin nearest
# the mean clock arrival there. The file can then be read without the sign-off procedures.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  read_liberty $slow_lib
  read_liberty $macro_lib
  read_spef $build/final/orf_slow.spef
  set ::clock_tree_built 1
  read_sdc [file dirname [info script]]/../constraints/$mode.sdc
  write_sdc -no_timestamp -digits 5 $out/orf_$mode.sdc
  add_header $out/orf_$mode.sdc \
    "# Constraints of orf in $mode mode from constraints/$mode.sdc on the routed block, written by flow/views.tcl (make handoff)"
  exit
}

# Each corner runs in a session of its own, because with several corners
# loaded the fast model takes the slow clock-to-output and hides hold misses
# at the top.
set corner $::env(VIEW_CORNER)
set corner_libs [dict create slow $slow_lib typical $typical_lib fast $fast_lib]
read_liberty [dict get $corner_libs $corner]
read_liberty $macro_lib
read_spef $build/final/orf_$corner.spef

# Constraints without the outside driver, load and derates, which the top
# applies itself. A driving cell on the clock port would count into every arc,
# and a load left on an output would count again on top of each load that the
# model's tables are written for.
set constraints [open $::env(SDC_FILE)]
set text [read $constraints]
close $constraints
set kept {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_load|set_timing_derate)\M} $line]} {
    lappend kept $line
  }
}
set model_sdc $out/model_$corner.sdc
set constraints [open $model_sdc w]
puts $constraints [join $kept "\n"]
close $constraints
set ::clock_tree_built 1
read_sdc $model_sdc

write_timing_model -library_name orf_$corner $out/orf_$corner.lib
add_header $out/orf_$corner.lib \
  "/* Timing model of the routed block orf at the $corner corner, written by flow/views.tcl (make views) */"
if {$corner ne "typical"} {
  exit
}

# Abstract and netlist
foreach clock {clk_core clk_cfg} {
  [$block findBTerm $clock] setSigType CLOCK
}
write_abstract_lef -bloat_occupied_layers $out/orf.lef
write_verilog $out/orf.v

# The abstract gets each pin's antenna gate and diffusion area from the cells
# on its net inside the block, which OpenROAD leaves out, so that the top's
# antenna check counts them. They are the kit's per-pin figures, summed.
set antenna [dict create]
set cells [open $cell_lef]
set cell {}
set pin {}
while {[gets $cells line] >= 0} {
  if {[regexp {^MACRO\s+(\S+)} $line -> cell]} {
    set pin {}
  } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
  } elseif {$pin ne "" && [regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)} $line -> kind area]} {
    dict set antenna $cell/$pin $kind $area
  }
}
close $cells

set pin_lines {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set areas [dict create GATE 0.0 DIFF 0.0]
  foreach iterm [[$bterm getNet] getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $antenna $key]} {
      dict for {kind area} [dict get $antenna $key] {
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
      }
    }
  }
  set lines {}
  dict for {kind area} $areas {
    if {$area > 0} {
      lappend lines [format "    ANTENNA%sAREA %.4f ;" $kind $area]
    }
  }
  dict set pin_lines [$bterm getName] $lines
}

set file [open $out/orf.lef]
set text [read $file]
close $file
set edited {}
set pin {}
set added 0
foreach line [split $text "\n"] {
  lappend edited $line
  if {[regexp {^  PIN\s+(\S+)} $line -> pin]} {
    continue
  }
  if {$pin ne "" && [regexp {^\s+USE\s} $line] && [dict exists $pin_lines $pin]} {
    lappend edited {*}[dict get $pin_lines $pin]
    incr added
    set pin {}
  }
}
if {$added != [dict size $pin_lines]} {
  error "antenna areas went to $added of [dict size $pin_lines] signal pins of the abstract"
}
set file [open $out/orf.lef w]
puts -nonewline $file [join $edited "\n"]
close $file
add_header $out/orf.lef "# Abstract of the routed block orf, written by flow/views.tcl (make views)"
