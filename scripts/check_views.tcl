# The hand-off timing models against the routed block's own timing, port by port at each corner
# BUILD_DIR=build/orf NUM_THREADS=2 SDC_FILE=constraints/func.sdc CHECK_DB=build/orf/final/orf.odb CHECK_SPEF_DIR=build/orf/final CHECK_VIEWS=build/orf/handoff [CHECK_CASE=edit.tcl] tclsh scripts/check_views.tcl
set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $project_dir/flow/settings.tcl
set corners {
  slow sky130_fd_sc_hd__ss_100C_1v60
  typical sky130_fd_sc_hd__tt_025C_1v80
  fast sky130_fd_sc_hd__ff_n40C_1v95
}
# The tolerance of sign-off's comparison of rebuilt Liberty views
set tolerance_pct 1.0
set tolerance_ns 0.0005

# Both sides of a corner are timed in sessions of their own, the flat block
# from its database and the model inside a wrapper netlist, and each prints
# one line a figure.
if {![info exists ::env(CHECK_SIDE)]} {
  set failures 0
  set compared 0
  foreach {corner library} $corners {
    set figures [dict create]
    foreach side {flat model} {
      set ::env(CHECK_CORNER) $corner
      set ::env(CHECK_SIDE) $side
      if {$side eq "flat"} {
        set command [list openroad -exit -no_init -threads $::env(NUM_THREADS)]
      } else {
        set command [list sta -exit -no_init -no_splash]
      }
      if {[catch {exec {*}$command [info script] < /dev/null 2>@1} output]} {
        puts [join [lrange [split $output "\n"] end-15 end] "\n"]
        puts "FAIL: $corner $side session failed"
        incr failures
        continue
      }
      set count 0
      foreach line [split $output "\n"] {
        if {[regexp {^figure (\S+) (\S+) (\S+) (\S+)$} $line -> port check edge value]} {
          dict set figures $port $check $edge $side $value
          incr count
        } elseif {[regexp {^(FAIL|Error|Warning)} $line]} {
          puts "$corner $side: $line"
          incr failures
        }
      }
      if {$count == 0} {
        puts "FAIL: $corner $side session gave no figure"
        incr failures
      }
    }

    # Every figure on both sides and within the tolerance
    set kinds [dict create setup inputs hold inputs late outputs early outputs \
      insertion_early insertion insertion_late insertion]
    set summary [dict create]
    dict for {port checks} $figures {
      dict for {check edges} $checks {
        dict for {edge sides} $edges {
          set label "$corner $port $check $edge"
          if {![dict exists $sides flat] || ![dict exists $sides model]} {
            puts "FAIL: $label only in the [dict keys $sides] timing"
            incr failures
            continue
          }
          set flat [dict get $sides flat]
          set model [dict get $sides model]
          if {![string is double -strict $flat] || ![string is double -strict $model]} {
            puts "FAIL: $label reads $flat flat and $model in the model"
            incr failures
            continue
          }
          set difference [expr {abs($model - $flat)}]
          set allowed [expr {max($tolerance_ns, abs($flat) * $tolerance_pct / 100.0)}]
          set kind [dict get $kinds $check]
          if {![dict exists $summary $kind]} {
            dict set summary $kind {0 0 0.0 {}}
          }
          lassign [dict get $summary $kind] count over largest where
          incr count
          incr compared
          if {$difference > $largest} {
            set largest $difference
            set where "$port $check $edge"
          }
          if {$difference > $allowed} {
            puts [format "FAIL: %s %.4f ns in the model, %.4f ns flat, %.4f ns apart (%.4f allowed)" \
              $label $model $flat $difference $allowed]
            incr failures
            incr over
          }
          dict set summary $kind [list $count $over $largest $where]
        }
      }
    }
    foreach kind {inputs outputs insertion} {
      if {![dict exists $summary $kind]} {
        puts "FAIL: $corner corner has no figure of the $kind"
        incr failures
        continue
      }
      lassign [dict get $summary $kind] count over largest where
      puts [format "views: %s %s, %d figures, %d over the tolerance, largest difference %.4f ns (%s)" \
        $corner $kind $count $over $largest $where]
    }
  }
  if {$failures > 0 || $compared == 0} {
    puts "check_views: $failures failures in $compared figures"
    exit 1
  }
  puts "check_views: $compared figures of the models agree with the flat block within $tolerance_pct% or [expr {$tolerance_ns * 1000}] ps"
  exit 0
}

set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set model $::env(CHECK_VIEWS)/orf_$corner.lib
set work [file normalize [file join $::env(BUILD_DIR) check_views]]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

# Flat block or the model in a wrapper with the block's ports
if {$side eq "flat"} {
  read_db $::env(CHECK_DB)
  read_liberty $kit_dir/sky130_fd_sc_hd/lib/[dict get $corners $corner].lib
  read_liberty $macro_lib
} else {
  if {![file exists $model]} {
    puts "FAIL: $model is missing"
    exit 1
  }
  read_liberty $model
  read_liberty $macro_lib
  set directions [dict create]
  set bits [dict create]
  foreach pin [get_lib_pins */orf/*] {
    set name [get_full_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend bits $bus $bit
    } else {
      dict set directions $name [get_property $pin direction]
    }
  }
  set declarations {}
  set connections {}
  dict for {name direction} $directions {
    set range ""
    if {[dict exists $bits $name]} {
      set indices [lsort -integer [dict get $bits $name]]
      set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set wrapper $work/orf_model_$corner.v
  file mkdir $work
  set file [open $wrapper w]
  puts $file "module orf_model ([join [dict keys $directions] {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  orf block (\n[join $connections ",\n"]\n  );"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design orf_model
}

# The constraints the models were written with. Each figure is the block's
# own share of the path, as a Liberty arc gives it: setup and hold at an
# input against the clock at the clock pin, and the delay from the clock pin
# to an output. Every output is launched by a rising edge at time 0, as the
# models' arcs are, so a path from any other edge disagrees. The constraints
# are read before the clocks are propagated, so that the port budgets stand
# against the clock edge alike in both sessions and need no reference pin.
read_sdc $::env(CHECK_VIEWS)/model_$corner.sdc

# Both sides drive the outside load of the functional constraints, which the
# models leave to the top. The parasitics are read after it, because a load
# set later is timed wrongly until they are read again.
set constraints [open $::env(SDC_FILE)]
set text [read $constraints]
close $constraints
if {![regexp -line {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]} $text -> load]} {
  puts "FAIL: no load on the outputs in $::env(SDC_FILE)"
  exit 1
}
set_load $load [all_outputs]
if {$side eq "flat"} {
  read_spef $::env(CHECK_SPEF_DIR)/orf_$corner.spef
}
set_propagated_clock [all_clocks]

proc data_delay {end} {
  set points [get_property $end points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

proc print_figure {port check edge end} {
  if {$end eq ""} {
    return
  }
  set margin [sta::time_sta_ui [$end margin]]
  set clock_delay [sta::time_sta_ui [$end target_clk_delay]]
  switch $check {
    setup {
      set figure [expr {[data_delay $end] + $margin - $clock_delay}]
    }
    hold {
      set figure [expr {$margin + $clock_delay - [data_delay $end]}]
    }
    default {
      set figure [sta::time_sta_ui [$end data_arrival_time]]
    }
  }
  puts [format "figure %s %s %s %.5f" [get_full_name $port] $check $edge $figure]
}

foreach port [all_inputs] {
  if {[get_full_name $port] in {clk_core clk_cfg}} {
    continue
  }
  foreach edge {rise fall} {
    print_figure $port setup $edge [find_timing_paths -${edge}_from $port -path_delay max]
    print_figure $port hold $edge [find_timing_paths -${edge}_from $port -path_delay min]
  }
}
foreach port [all_outputs] {
  foreach edge {rise fall} {
    print_figure $port late $edge [find_timing_paths -${edge}_to $port -path_delay max]
    print_figure $port early $edge [find_timing_paths -${edge}_to $port -path_delay min]
  }
}

# Insertion delay: the models' clock tree paths against the earliest and
# latest clock pin of the flat block
foreach clock {clk_core clk_cfg} {
  if {$side eq "flat"} {
    foreach edge {rise fall} time [[lindex [get_clocks $clock] 0] waveform] {
      set time [sta::time_sta_ui $time]
      set early {}
      set late {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        lappend early [get_property $pin arrival_min_$edge]
        lappend late [get_property $pin arrival_max_$edge]
      }
      set early [lsearch -all -inline -not -regexp $early {^(INF|-INF|)$}]
      set late [lsearch -all -inline -not -regexp $late {^(INF|-INF|)$}]
      if {[llength $early] && [llength $late]} {
        puts [format "figure %s insertion_early %s %.5f" $clock $edge [expr {[tcl::mathfunc::min {*}$early] - $time}]]
        puts [format "figure %s insertion_late %s %.5f" $clock $edge [expr {[tcl::mathfunc::max {*}$late] - $time}]]
      }
    }
  } else {
    set file [open $model]
    set text [read $file]
    close $file
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} {
      puts "FAIL: no pin $clock in $model"
      continue
    }
    set end [string first "    pin(" $text [expr {$start + 1}]]
    set body [string range $text $start $end]
    foreach {kind check} {min insertion_early max insertion_late} {
      # The braces around each table stand as any character in the pattern
      set pattern [string map [list KIND $kind] \
        {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([-0-9.]+)"\);\s*.\s*cell_fall\(scalar\)\s*.\s*values\("([-0-9.]+)"\);}]
      if {![regexp $pattern $body -> rise fall]} {
        puts "FAIL: no ${kind}_clock_tree_path on $clock in $model"
        continue
      }
      puts [format "figure %s %s rise %.5f" $clock $check $rise]
      puts [format "figure %s %s fall %.5f" $clock $check $fall]
    }
  }
}

