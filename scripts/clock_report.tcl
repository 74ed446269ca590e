# Insertion delay and skew of each clock at the slow corner, on the routed database with extracted parasitics
# CHECK_DB=build/orf/final/orf.odb CHECK_SPEF_DIR=build/orf/final [CHECK_CASE=edit.tcl] openroad -exit -no_init scripts/clock_report.tcl
# Without CHECK_SPEF_DIR the parasitics are the flow's estimates, from the global route where the database has one.
set project_dir [file join [file dirname [info script]] ..]
source $project_dir/flow/settings.tcl
set insertion_limit 3.5

read_db $::env(CHECK_DB)
read_liberty $slow_lib
read_liberty $macro_lib
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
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

read_parasitics slow

# Latency of the rising edge at each register and macro clock pin, the port's
# driving cell included
set failures 0
foreach clock {clk_core clk_cfg} {
  set edge [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival in {INF -INF {}}} {
      continue
    }
    set entry [list [expr {$arrival - $edge}] [get_full_name $pin]]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_cell} {
      lappend macros $entry
    } else {
      lappend registers $entry
    }
  }
  if {[llength $registers] == 0} {
    puts "FAIL: $clock reaches no register"
    incr failures
    continue
  }
  set sinks [lsort -real -index 0 [concat $registers $macros]]
  set registers [lsort -real -index 0 $registers]
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $registers {lindex $entry 0}]] / [llength $registers]}]
  lassign [lindex $registers 0] earliest earliest_pin
  lassign [lindex $registers end] latest latest_pin
  lassign [lindex $sinks end] insertion insertion_pin
  puts [format "%s: insertion %.3f ns at %s" $clock $insertion $insertion_pin]
  puts [format "%s: %d registers from %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $clock \
    [llength $registers] $earliest $latest $mean [expr {$latest - $earliest}]]
  puts [format "  earliest %s\n  latest %s" $earliest_pin $latest_pin]
  if {[llength $macros]} {
    set macros [lsort -real -index 0 $macros]
    puts [format "%s: %d macro clock pins from %.3f to %.3f ns" $clock [llength $macros] \
      [lindex $macros 0 0] [lindex $macros end 0]]
  }
  set means($clock) $mean
  if {$insertion > $insertion_limit} {
    puts [format "FAIL: %s insertion delay %.3f ns at %s, over %.1f ns" $clock $insertion $insertion_pin $insertion_limit]
    incr failures
  }
}
if {[array size means] == 2} {
  puts [format "clk_cfg mean arrival %.3f ns from clk_core" [expr {$means(clk_cfg) - $means(clk_core)}]]
}

if {$failures > 0} {
  exit 1
}
puts "clock_report: insertion delay within $insertion_limit ns on every clock"
