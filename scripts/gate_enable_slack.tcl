# Setup slack at the enable of every clock gate, slow corner, on the final database with the flow's extraction
# CHECK_DB=build/orf/final/orf.odb CHECK_SPEF=build/orf/final/orf_slow.spef openroad -exit -no_init scripts/gate_enable_slack.tcl
set project_dir [file join [file dirname [info script]] ..]
source $project_dir/flow/settings.tcl

proc fail {message} {
  puts "gate_enable_slack: FAIL, $message"
  exit 1
}

foreach name {CHECK_DB CHECK_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name is not set or names no file"
  }
}
read_db $::env(CHECK_DB)
read_liberty $slow_lib
read_liberty $macro_lib
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
read_spef $::env(CHECK_SPEF)

# Gates by the wrapper instance they came from; the tree's copies carry a _clone suffix.
set gates [dict create]
foreach pin [get_pins -quiet -hierarchical */GATE] {
  set cell [get_cells -of_objects $pin]
  set inst [get_full_name $cell]
  if {![string match sky130_fd_sc_hd__*dlclkp* [get_property $cell ref_name]]} {
    continue
  }
  regsub {_clone_\d+$} $inst {} wrapper
  regsub {[./]gate$} $wrapper {} wrapper
  set path [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  if {[llength $path] == 0} {
    fail "no setup path ends at $inst/GATE"
  }
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    fail "setup slack at $inst/GATE is '$slack'"
  }
  if {![dict exists $gates $wrapper] || $slack < [lindex [dict get $gates $wrapper] 0]} {
    dict set gates $wrapper [list $slack [expr {[dict exists $gates $wrapper] ? [lindex [dict get $gates $wrapper] 1] + 1 : 1}]]
  } else {
    dict set gates $wrapper [list [lindex [dict get $gates $wrapper] 0] [expr {[lindex [dict get $gates $wrapper] 1] + 1}]]
  }
}
if {[dict size $gates] == 0} {
  fail "no clock gate found"
}

# one line per wrapper gate, worst copy first in each unit
set worst 1e9
set lines {}
dict for {wrapper figures} $gates {
  lassign $figures slack copies
  lappend lines [list $slack $wrapper $copies]
  set worst [expr {min($worst, $slack)}]
}
foreach line [lsort -real -index 0 $lines] {
  lassign $line slack wrapper copies
  puts [format "gate enable %-60s %2d cells  setup slack %7.3f ns" $wrapper $copies $slack]
}
puts [format "gate enables: %d gates, worst setup slack %.3f ns at the slow corner" [dict size $gates] $worst]
