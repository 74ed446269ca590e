# Slew at every pin of both clock trees, each corner and mode, on the routed database with extracted parasitics
# CHECK_DB=build/orf/final/orf.odb CHECK_SPEF_DIR=build/orf/final [CHECK_CASE=edit.tcl] openroad -exit -no_init scripts/clock_slew.tcl
# Without CHECK_SPEF_DIR the parasitics are the flow's estimates, from the global route where the database has one.
set project_dir [file join [file dirname [info script]] ..]
source $project_dir/flow/settings.tcl
set slew_limit 0.4
set typical_register_limit 0.150
set corners {
  slow sky130_fd_sc_hd__ss_100C_1v60
  fast sky130_fd_sc_hd__ff_n40C_1v95
  typical sky130_fd_sc_hd__tt_025C_1v80
}

# Each corner and mode is timed in a session of its own, because a session
# keeps the input delays of the mode read first.
if {![info exists ::env(CHECK_CORNER)]} {
  set failed 0
  foreach {corner library} $corners {
    foreach mode {func shift} {
      set ::env(CHECK_CORNER) $corner
      set ::env(CHECK_MODE) $mode
      if {[catch {exec openroad -exit -no_init [info script] < /dev/null 2>@1} output]} {
        incr failed
      }
      puts [join [lsearch -all -inline -regexp [split $output "\n"] {^(FAIL|Error|slew|parasitics|  )}] "\n"]
    }
  }
  if {$failed > 0} {
    puts "clock_slew: $failed of 6 corner and mode runs failed"
    exit 1
  }
  puts "clock_slew: every clock pin within $slew_limit ns at every corner and mode"
  exit 0
}

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
read_liberty $kit_dir/sky130_fd_sc_hd/lib/[dict get $corners $corner].lib
read_liberty $macro_lib
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set ::clock_tree_built 1
read_sdc $project_dir/constraints/$mode.sdc
# Parasitics of one corner for the clock checks: the extracted SPEF from
# CHECK_SPEF_DIR, or else the flow's estimates, which the checks name. With
# CHECK_ESTIMATES_BENEATH=1 the SPEF covers the nets routed so far (the
# trunk stage's) and the estimates every other net.
proc read_parasitics {corner} {
  set extracted [expr {[info exists ::env(CHECK_SPEF_DIR)] && $::env(CHECK_SPEF_DIR) ne ""}]
  set beneath [expr {[info exists ::env(CHECK_ESTIMATES_BENEATH)] && $::env(CHECK_ESTIMATES_BENEATH) eq "1"}]
  if {$extracted && !$beneath} {
    read_spef $::env(CHECK_SPEF_DIR)/orf_$corner.spef
    puts "parasitics: extracted, $::env(CHECK_SPEF_DIR)/orf_$corner.spef"
    return
  }

  # Layer figures scaled as the flow scales them for its slow and fast estimates
  set scale [dict get {slow {1.35 1.05} fast {0.76 0.88} typical {1.0 1.0}} $corner]
  foreach {layer values} $::layer_rc {
    set_layer_rc -layer $layer -resistance [expr {[lindex $scale 0] * [lindex $values 0]}] \
      -capacitance [expr {[lindex $scale 1] * [lindex $values 1]}]
  }
  set_wire_rc -signal -layers {met2 met3}
  set_wire_rc -clock -layers {met4 met5}
  set routed 0
  foreach net [expr {$beneath ? {} : [[ord::get_db_block] getNets]}] {
    if {[llength [$net getGuides]]} {
      set routed 1
      break
    }
  }
  if {$routed} {
    estimate_parasitics -global_routing
    puts "parasitics: estimated at $corner from the global route's guides"
  } else {
    estimate_parasitics -placement
    puts "parasitics: estimated at $corner from placement, clock nets as met4 and met5 wire"
  }
  if {$extracted} {
    read_spef $::env(CHECK_SPEF_DIR)/orf_$corner.spef
    puts "parasitics: extracted where routed, $::env(CHECK_SPEF_DIR)/orf_$corner.spef"
  }
}

read_parasitics $corner

# Every pin from the clock ports down to the register and macro clock pins,
# through buffers, inverters, gates and muxes
set registers [dict create]
foreach pin [all_registers -clock_pins] {
  dict set registers [get_full_name $pin] 1
}
set tree_pins {}
set register_pins {}
set pending {}
foreach port {clk_core clk_cfg} {
  lappend tree_pins [get_ports $port]
  lappend pending [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
}
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    lappend tree_pins $pin
    if {[dict exists $registers $name]} {
      lappend register_pins $pin
      continue
    }
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      lappend tree_pins $output
      set next [get_nets -quiet -of_objects $output]
      if {[llength $next]} {
        lappend pending $next
      }
    }
  }
}

set failures 0
set worst 0.0
set worst_pin {}
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew in {INF -INF {}}} {
    continue
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $slew_limit} {
    incr failures
    if {$failures <= 20} {
      puts [format "FAIL: %s %s slew %.3f ns at %s, over %.2f ns" $corner $mode $slew [get_full_name $pin] $slew_limit]
    }
  }
}
puts [format "slew %s %s: %d tree pins, %d register and macro clock pins, worst %.3f ns at %s" \
  $corner $mode [llength $tree_pins] [llength $register_pins] $worst $worst_pin]

# Sign-off holds register clock pins to 150 ps at the typical corner
if {$corner eq "typical"} {
  set worst_register 0.0
  set worst_register_pin {}
  foreach pin $register_pins {
    set slew [get_property $pin slew_max]
    if {$slew ni {INF -INF {}} && $slew > $worst_register} {
      set worst_register $slew
      set worst_register_pin [get_full_name $pin]
    }
  }
  puts [format "  typical register clock pins: worst %.0f ps at %s, sign-off allows %.0f ps" \
    [expr {1000 * $worst_register}] $worst_register_pin [expr {1000 * $typical_register_limit}]]
  if {$worst_register > $typical_register_limit} {
    puts [format "FAIL: %s register clock pin slew %.0f ps at %s, over %.0f ps" $mode \
      [expr {1000 * $worst_register}] $worst_register_pin [expr {1000 * $typical_register_limit}]]
    incr failures
  }
}
if {$failures > 0} {
  exit 1
}
