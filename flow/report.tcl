# Placement figures, written by both placement stages

proc report_placement {path} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set report [open $path w]
  puts $report [format "utilization %.1f%% (%.0f um2 of instances in %.0f um2 of core)" \
    [expr {100.0 * $area / $core_area}] $area $core_area]
  puts $report [format "wns %.3f ns" [sta::worst_slack -max]]
  puts $report [format "tns %.3f ns" [sta::total_negative_slack -max]]

  set worst [dict create]
  set failing [dict create]
  set endpoints [concat [all_registers -data_pins] [all_outputs]]
  set address_slew 0.0
  set address_pin {}
  foreach macro [get_cells -hierarchical -filter "ref_name == $::macro_cell"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {![string match */clk? [get_full_name $pin]]} {
        lappend endpoints $pin
      }
      if {[string match */addr0* [get_full_name $pin]] && [get_property $pin slew_max] > $address_slew} {
        set address_slew [get_property $pin slew_max]
        set address_pin [get_full_name $pin]
      }
    }
  }
  puts $report [format "macro address pin slew %.0f ps at %s, the macro allows 40 ps" \
    [expr {1000 * $address_slew}] $address_pin]
  foreach pin $endpoints {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    set name [get_full_name $pin]
    set unit top
    regexp {^([^/]+)/.*/} $name -> unit
    set unit [string map {\\ {}} $unit]
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
      dict set worst $unit [list $slack $name]
    }
    if {$slack < 0} {
      dict incr failing $unit
    }
  }
  puts $report "\nunit worst_slack_ns failing_endpoints worst_endpoint"
  foreach unit [lsort [dict keys $worst]] {
    lassign [dict get $worst $unit] slack name
    set count 0
    if {[dict exists $failing $unit]} {
      set count [dict get $failing $unit]
    }
    puts $report [format "%-28s %8.3f %6d  %s" $unit $slack $count $name]
  }
  close $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $path.paths
  puts [exec cat $path]
}
