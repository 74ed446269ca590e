# Transition at the SRAM address pins at each corner, on the final database with the flow's extraction.
# The pins are listed as a timing exception in the sign-off configuration, which holds them only to the
# functional constraints' 0.75 ns; this check bounds them to what the exception's reason states: the
# macro's 40 ps at the typical and fast corners, and 41 ps at the slow corner, where every cell misses
# the macro's limit slightly. It fails on any pin over its corner's bound.
# CHECK_DB=build/orf/final/orf.odb CHECK_SPEF_DIR=build/orf/final [CHECK_CASE=edit.tcl] \
#   openroad -exit -no_init scripts/sram_pin_slew.tcl
set project_dir [file join [file dirname [info script]] ..]
source $project_dir/flow/settings.tcl
set bounds_ps {slow 41.0 typical 40.0 fast 40.0}
set corners {
  slow sky130_fd_sc_hd__ss_100C_1v60
  typical sky130_fd_sc_hd__tt_025C_1v80
  fast sky130_fd_sc_hd__ff_n40C_1v95
}

# one corner a session
if {![info exists ::env(CHECK_CORNER)]} {
  set failed 0
  foreach {corner library} $corners {
    set ::env(CHECK_CORNER) $corner
    if {[catch {exec openroad -exit -no_init [info script] < /dev/null 2>@1} output options]} {
      if {![regexp -line {^sram address pins, } $output]} {
        puts $output
        puts "sram_pin_slew: the $corner run failed"
        exit 1
      }
      incr failed
    }
    puts [join [lsearch -all -inline -regexp [split $output "\n"] {^(sram|FAIL)}] "\n"]
  }
  if {$failed > 0} {
    puts "sram_pin_slew: address pins over their bound at $failed corners"
    exit 1
  }
  puts "sram_pin_slew: every address pin within its corner's bound"
  exit 0
}

set corner $::env(CHECK_CORNER)
read_db $::env(CHECK_DB)
read_liberty $kit_dir/sky130_fd_sc_hd/lib/[dict get $corners $corner].lib
read_liberty $macro_lib
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
read_spef $::env(CHECK_SPEF_DIR)/orf_$corner.spef
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set limit_ps [dict get $bounds_ps $corner]

set pins [get_pins -quiet u_sram_*/macro/addr0*]
if {[llength $pins] != 54} {
  puts "sram_pin_slew: [llength $pins] address pins found, 54 expected"
  exit 1
}
set worst 0.0
set worst_pin ""
set over 0
foreach pin $pins {
  set slew [expr {1000.0 * [get_property $pin slew_max]}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit_ps} {
    incr over
    puts [format "FAIL: %s at %s: %.2f ps, over the bound of %.1f ps" [get_full_name $pin] $corner $slew $limit_ps]
  }
}
puts [format "sram address pins, %s: %d of %d over the bound of %.1f ps, at most %.2f ps (%s)" \
  $corner $over [llength $pins] $limit_ps $worst $worst_pin]
if {$over > 0} {
  exit 1
}
