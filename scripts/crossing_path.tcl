# Worst setup path from a clk_cfg register into a clk_core register at the
# slow corner, on the final database with its extracted parasitics, with the
# clock edges written out. It shows the window that the timer gives the
# crossing: a launch at a clk_cfg edge and a capture one clk_core period later.
# CHECK_DB=build/orf/final/orf.odb CHECK_SPEF_DIR=build/orf/final openroad -exit -no_init scripts/crossing_path.tcl
source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $::env(CHECK_DB)
read_liberty $slow_lib
read_liberty $macro_lib
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(CHECK_SPEF_DIR)/orf_slow.spef
set paths [find_timing_paths -from [get_clocks clk_cfg] -to [get_clocks clk_core] -path_delay max]
if {[llength $paths] == 0} {
  error "crossing_path: no path from clk_cfg into clk_core"
}
set period_core [get_property [get_clocks clk_core] period]
set period_cfg [get_property [get_clocks clk_cfg] period]
puts [format "clk_core period %.5f ns, clk_cfg period %.5f ns, ratio %.6f" \
  $period_core $period_cfg [expr {$period_cfg / $period_core}]]
report_checks -from [get_clocks clk_cfg] -to [get_clocks clk_core] -path_delay max \
  -format full_clock_expanded -digits 3

# The minimum radius as the input unit takes it into its frame command at
# the start of a frame: a configuration register into a clk_core register
set radius [get_cells -quiet u_axil_regs/min_radius*]
if {[llength $radius] == 0} {
  error "crossing_path: no minimum-radius configuration register"
}
puts "minimum radius, [llength $radius] configuration registers into clk_core"
report_checks -from $radius -to [get_clocks clk_core] -path_delay max \
  -format full_clock_expanded -digits 3
