# Insertion delay of each clock at each corner, from the clock pin to the register and macro clock pins
# BUILD_DIR=build/orf CHECK_DB=build/orf/final/orf.odb CHECK_SPEF_DIR=build/orf/final CHECK_VIEWS=build/orf/handoff tclsh scripts/clock_insertion.tcl
set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $project_dir/flow/settings.tcl
set corners {
  slow sky130_fd_sc_hd__ss_100C_1v60
  typical sky130_fd_sc_hd__tt_025C_1v80
  fast sky130_fd_sc_hd__ff_n40C_1v95
}

# One session a corner, the table from their lines
if {![info exists ::env(CHECK_CORNER)]} {
  set rows {}
  foreach {corner library} $corners {
    set ::env(CHECK_CORNER) $corner
    if {[catch {exec openroad -exit -no_init -threads 1 [info script] < /dev/null 2>@1} output]} {
      puts [join [lrange [split $output "\n"] end-15 end] "\n"]
      puts "clock_insertion: the $corner session failed"
      exit 1
    }
    foreach line [split $output "\n"] {
      if {[regexp {^insertion (.*)$} $line -> row]} {
        lappend rows $row
      }
    }
  }
  if {[llength $rows] != 6} {
    puts "clock_insertion: [llength $rows] of 6 clock and corner rows"
    exit 1
  }
  set lines [list ".. list-table::" "   :header-rows: 1" "" "   * - clock" "     - corner" \
    "     - earliest register (ns)" "     - mean register (ns)" "     - latest register (ns)" "     - macro clock pins (ns)"]
  foreach row [lsort -index 0 -decreasing $rows] {
    lassign $row clock corner earliest mean latest macros
    lappend lines "   * - ``$clock``" "     - $corner" "     - $earliest" "     - $mean" "     - $latest" "     - $macros"
  }
  puts [join $lines "\n"]
  exit 0
}

set corner $::env(CHECK_CORNER)
read_db $::env(CHECK_DB)
read_liberty $kit_dir/sky130_fd_sc_hd/lib/[dict get $corners $corner].lib
read_liberty $macro_lib
read_spef $::env(CHECK_SPEF_DIR)/orf_$corner.spef

# The constraints the timing models were written with, so that the figures are
# the models' own: an ideal edge at the pin and no derate
set ::clock_tree_built 1
read_sdc $::env(CHECK_VIEWS)/model_$corner.sdc

foreach clock {clk_core clk_cfg} {
  set early {}
  set late {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set minimum [get_property $pin arrival_min_rise]
    set maximum [get_property $pin arrival_max_rise]
    if {$minimum in {INF -INF {}} || $maximum in {INF -INF {}}} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_cell} {
      lappend macros $minimum $maximum
    } else {
      lappend early $minimum
      lappend late $maximum
    }
  }
  if {![llength $late]} {
    puts "clock_insertion: $clock reaches no register at the $corner corner"
    exit 1
  }
  set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $late])}]
  set macro_range "none"
  if {[llength $macros]} {
    set macro_range [format "%.3f to %.3f" [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
  }
  puts [format "insertion %s %s %.3f %.3f %.3f {%s}" $clock $corner \
    [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late] $macro_range]
}
