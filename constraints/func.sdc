# Functional mode of orf

# clocks
# clk_cfg must be exactly twice clk_core. The timer pairs edges by their times, so even
# 0.1 ps of difference would leave a 0.1 ps setup window on every clk_cfg to clk_core path.
set core_period 12.71565
set config_period [expr {2 * $core_period}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $config_period [get_ports clk_cfg]
set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# Scan shift is timed in its own mode, so the scan muxes and clock-gate test pins stay off here.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronisers are in circuit in functional use. Their bypass is timed in shift.
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# transitions
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]

# derates
# Late cells carry 5% variation and 4% aging. Hold gets no aging credit.
set_timing_derate -late -cell_delay 1.09
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95
# The SRAM has a typical view only and carries 10% variation with the same 4% aging.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.14 $sram
set_timing_derate -early -cell_delay 0.90 $sram

# port budgets
# Outside delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

proc set_port_budget {reference delay patterns} {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $delay $inputs
    set_input_delay {*}$reference -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $delay $outputs
    set_output_delay {*}$reference -min 0.0 $outputs
  }
}

set core_reference [at_mean_arrival clk_core]
set config_reference [at_mean_arrival clk_cfg]

# input stream
set_port_budget $core_reference 4.5 s_axis_*

# output stream
set_port_budget $core_reference 6.4 m_axis_*

# AXI4-Lite
set_port_budget $config_reference 11.0 s_axil_*

# scan, chains 0 to 6 on clk_core and chain 7 on clk_cfg
set_port_budget $core_reference [expr {0.5 * $core_period}] {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set_port_budget $core_reference [expr {0.5 * $core_period}] {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set_port_budget $config_reference [expr {0.5 * $config_period}] {scan_in[7] scan_out[7]}

# resets
# Each reset pin is asynchronous up to its two-stage synchroniser. In place of a port budget
# it is bounded to one clk_core period at the first stage.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
# A hold check from an asynchronous pin has no meaning. The bound above keeps the setup side.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
