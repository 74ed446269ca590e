# Hand-off views of the routed block at one corner
# Each corner runs in a session of its own, because with several corners
# loaded the fast model takes the slow clock-to-output and hides hold misses
# at the top.
source [file dirname [info script]]/corners.tcl
set corner $::env(VIEW_CORNER)
set out $build/handoff
file mkdir $out
set corner_libs [dict create slow $slow_lib typical $typical_lib fast $fast_lib]

read_db $build/final/orf.odb
read_liberty [dict get $corner_libs $corner]
read_liberty $macro_lib
read_spef $build/final/orf_$corner.spef

# Constraints without the outside driver and without derates, which the top
# applies itself. A driving cell on the clock port would count into every arc.
set constraints [open $::env(SDC_FILE)]
set text [read $constraints]
close $constraints
set kept {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} {
    lappend kept $line
  }
}
set view_sdc $out/orf_$corner.sdc
set constraints [open $view_sdc w]
puts $constraints [join $kept "\n"]
close $constraints
set ::clock_tree_built 1
read_sdc $view_sdc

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

write_timing_model -library_name orf_$corner $out/orf_$corner.lib
add_header $out/orf_$corner.lib \
  "/* Timing model of the routed block orf at the $corner corner, written by flow/views.tcl (make views) */"
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $out/orf.lef
  add_header $out/orf.lef "# Abstract of the routed block orf, written by flow/views.tcl (make views)"
  write_verilog $out/orf.v
}
