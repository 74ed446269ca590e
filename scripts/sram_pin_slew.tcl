# Transition at the SRAM address pins at each corner, on the final database with the flow's extraction
# CHECK_DB=build/orf/final/orf.odb CHECK_SPEF_DIR=build/orf/final openroad -exit -no_init scripts/sram_pin_slew.tcl
set project_dir [file join [file dirname [info script]] ..]
source $project_dir/flow/settings.tcl
set limit_ps 40.0
set corners {
  slow sky130_fd_sc_hd__ss_100C_1v60
  typical sky130_fd_sc_hd__tt_025C_1v80
  fast sky130_fd_sc_hd__ff_n40C_1v95
}

# one corner a session
if {![info exists ::env(CHECK_CORNER)]} {
  foreach {corner library} $corners {
    set ::env(CHECK_CORNER) $corner
    if {[catch {exec openroad -exit -no_init [info script] < /dev/null 2>@1} output]} {
      puts $output
      puts "sram_pin_slew: the $corner run failed"
      exit 1
    }
    puts [join [lsearch -all -inline -regexp [split $output "\n"] {^sram}] "\n"]
  }
  exit 0
}

set corner $::env(CHECK_CORNER)
read_db $::env(CHECK_DB)
read_liberty $kit_dir/sky130_fd_sc_hd/lib/[dict get $corners $corner].lib
read_liberty $macro_lib
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
read_spef $::env(CHECK_SPEF_DIR)/orf_$corner.spef

set pins [get_pins -quiet u_sram_*/macro/addr0*]
if {[llength $pins] != 54} {
  puts "sram_pin_slew: [llength $pins] address pins found, 54 expected"
  exit 1
}
set worst 0.0
set over 0
foreach pin $pins {
  set slew [expr {1000.0 * [get_property $pin slew_max]}]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $limit_ps} {
    incr over
  }
}
puts [format "sram address pins, %s: %d of %d over %.0f ps, at most %.2f ps" $corner $over [llength $pins] $limit_ps $worst]
