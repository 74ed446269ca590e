# Worst setup slack between the converter's register groups on a placed database, slow corner with the
# flow's estimates: [CHECK_DB=...] BUILD_DIR=... SDC_FILE=... NUM_THREADS=N openroad -exit -no_init scripts/converter_banks.tcl
source [file dirname [info script]]/../flow/common.tcl
set path $build/place/detailed.odb
if {[info exists ::env(CHECK_DB)]} {
  set path $::env(CHECK_DB)
}
read_stage $path
read_timing
estimate_parasitics -placement

# register group of a pin or instance name, indices dropped
proc register_group {name} {
  if {![regexp {u_converter/(.*)} $name -> local]} {
    return "outside"
  }
  regsub {\$.*$} $local {} local
  # Synthesis splits x_q and y_q, eight banks of 23 bits, into two halves of four banks
  if {[regexp {^half_rate\.([xy])_q\[([01])\]\[([0-9]+)\]} $local -> axis half bit]} {
    return "half_rate.${axis}_q bank [expr {4 * $half + $bit / 23}]"
  }
  regsub -all {\[[0-9]+\]$} $local {} local
  regsub {/[A-Z_]+$} $local {} local
  return $local
}

set worst [dict create]
set endpoints 0
foreach pin [get_pins -hierarchical u_converter/*/D] {
  set found [find_timing_paths -to $pin -path_delay max]
  if {[llength $found] == 0} {
    continue
  }
  set found_path [lindex $found 0]
  set slack [get_property $found_path slack]
  set start [get_full_name [get_property $found_path startpoint]]
  set key "[register_group $start] -> [register_group [get_full_name $pin]]"
  incr endpoints
  if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list $slack $start [get_full_name $pin]]
  }
}
if {$endpoints == 0} {
  error "no converter register endpoint found in $path"
}
puts "converter endpoints timed: $endpoints"
puts [format "%9s  %s" slack_ns "start group -> end group"]
foreach key [lsort -command {apply {{a b} {
  upvar worst worst
  expr {[lindex [dict get $worst $a] 0] < [lindex [dict get $worst $b] 0] ? -1 : 1}
}}} [dict keys $worst]] {
  puts [format "%9.3f  %s" [lindex [dict get $worst $key] 0] $key]
}
