#!/usr/bin/env tclsh
# Aging derate check of SDC files: tclsh scripts/check_aging_derate.tcl FILE.sdc ...

set variation 0.05
set typical_view_variation 0.10
set aging 0.04
set macro sky130_sram_2kbyte_1rw1r_32x512_8
set tolerance 1e-9

# stand-ins for the timer

proc recorded_derate {args} {
  global derates
  set early_late {}
  set edges {}
  set paths {}
  set kinds {}
  set values {}
  foreach word $args {
    switch -- $word {
      -early { lappend early_late early }
      -late { lappend early_late late }
      -rise { lappend edges rise }
      -fall { lappend edges fall }
      -clock { lappend paths clock }
      -data { lappend paths data }
      -cell_delay { lappend kinds cell_delay }
      -net_delay { lappend kinds net_delay }
      -cell_check { lappend kinds cell_check }
      default { lappend values $word }
    }
  }
  if {[llength $early_late] != 1} {
    error "set_timing_derate needs exactly one of -early and -late: $args"
  }
  if {![llength $edges]} { set edges {rise fall} }
  if {![llength $paths]} { set paths {clock data} }
  if {![llength $kinds]} { set kinds {cell_delay net_delay cell_check} }
  set value [lindex $values 0]
  if {![string is double -strict $value]} {
    error "set_timing_derate has no numeric factor: $args"
  }
  set scope global
  if {[llength $values] > 1} {
    set scope [lindex $values 1]
  }
  foreach edge $edges {
    foreach path $paths {
      foreach kind $kinds {
        dict set derates $scope [list $early_late $path $edge $kind] $value
      }
    }
  }
}

proc object_query {kind args} {
  set patterns {}
  set skip 0
  foreach word $args {
    if {$skip} {
      set skip 0
      continue
    }
    switch -glob -- $word {
      -filter - -of_objects { set skip 1 }
      -* {}
      default { lappend patterns {*}$word }
    }
  }
  return [list $kind $patterns]
}

# The SDC runs in a child interpreter where the timer's commands are stand-ins, so its
# conditions, procs and arithmetic behave as they do in the timer.
proc evaluate_sdc {path} {
  global derates
  set derates {}
  set child [interp create]
  $child alias set_timing_derate recorded_derate
  foreach command {get_lib_cells get_cells get_nets get_pins get_ports get_clocks} {
    $child alias $command object_query [string range $command 4 end]
  }
  foreach command {all_inputs all_outputs all_clocks all_registers current_design} {
    $child alias $command object_query $command
  }
  $child eval {
    proc unknown {args} { return {} }
    rename source original_source
    proc source {path} {
      if {[file extension $path] eq ".sdc"} {
        uplevel #0 [list original_source $path]
      }
    }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc mean_clock_arrival {clock args} { return 0.0 }
  }
  try {
    $child eval [list original_source $path]
  } finally {
    interp delete $child
  }
  return $derates
}

# judgement

# The value that applies to one scope, path, edge and kind, with the timer's default of 1.0.
proc derate_of {derates scope key} {
  if {[dict exists $derates $scope $key]} {
    return [dict get $derates $scope $key]
  }
  if {$scope ne "global" && [dict exists $derates global $key]} {
    return [dict get $derates global $key]
  }
  return 1.0
}

proc scope_is_macro {scope} {
  global macro
  lassign $scope kind patterns
  if {$kind ni {lib_cells cells}} {
    return 0
  }
  foreach pattern $patterns {
    if {[string match *$macro $pattern]} {
      return 1
    }
  }
  return 0
}

proc judge {derates} {
  global variation typical_view_variation aging macro tolerance
  set faults {}
  set late_floor [expr {1.0 + $variation + $aging}]
  set early_ceiling [expr {1.0 - $variation}]
  set macro_late_floor [expr {1.0 + $typical_view_variation + $aging}]
  set macro_early_ceiling [expr {1.0 - $typical_view_variation}]

  set macro_scopes {}
  dict for {scope values} $derates {
    if {[scope_is_macro $scope]} {
      lappend macro_scopes $scope
    }
  }
  if {![llength $macro_scopes]} {
    lappend faults "no derate names the lib cell $macro"
  }

  set judged [list global $late_floor $early_ceiling]
  foreach scope $macro_scopes {
    lappend judged $scope $macro_late_floor $macro_early_ceiling
  }
  dict for {scope values} $derates {
    if {$scope ne "global" && $scope ni $macro_scopes} {
      lappend judged $scope $late_floor $early_ceiling
    }
  }

  foreach {scope floor ceiling} $judged {
    set name [expr {$scope eq "global" ? "cells" : [join [lindex $scope 1]]}]
    foreach path {clock data} {
      foreach edge {rise fall} {
        set late [derate_of $derates $scope [list late $path $edge cell_delay]]
        set early [derate_of $derates $scope [list early $path $edge cell_delay]]
        if {$late < $floor - $tolerance} {
          lappend faults [format "%s: late %s %s cell derate %.4g is below %.4g (variation plus aging)" \
            $name $path $edge $late $floor]
        }
        if {$early > $ceiling + $tolerance} {
          lappend faults [format "%s: early %s %s cell derate %.4g is above %.4g (credits aging on hold)" \
            $name $path $edge $early $ceiling]
        }
      }
    }
  }
  return $faults
}

# main

if {![llength $argv]} {
  puts stderr "usage: tclsh scripts/check_aging_derate.tcl FILE.sdc ..."
  exit 2
}

set failed 0
foreach path $argv {
  if {![file readable $path]} {
    puts "ERROR $path: cannot be read"
    exit 2
  }
  try {
    set derates [evaluate_sdc $path]
  } on error {message} {
    puts "ERROR $path: $message"
    exit 2
  }
  set faults [judge $derates]
  if {[llength $faults]} {
    incr failed
    foreach fault $faults {
      puts "FAIL $path: $fault"
    }
  } else {
    set cells [derate_of $derates global {late data rise cell_delay}]
    puts [format "PASS %s: late cell derate %.4g, aging %.0f%% on %.0f%% variation" \
      $path $cells [expr {100 * $aging}] [expr {100 * $variation}]]
  }
}

# Exit 1 is a judged failure and 2 a file that could not be evaluated, so that a negative
# test can tell the two apart.
puts "aging derate: [expr {[llength $argv] - $failed}] of [llength $argv] files pass"
exit [expr {$failed ? 1 : 0}]
