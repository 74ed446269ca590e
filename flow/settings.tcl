# Flow settings of the level orf, by stage

# Kit
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $kit_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $kit_dir/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set slow_lib $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1

# The SRAM has a typical view only, which serves every corner.
set macro_cell sky130_sram_2kbyte_1rw1r_32x512_8
set macro_lef $kit_dir/sky130_sram_macros/lef/$macro_cell.lef
set macro_lib $kit_dir/sky130_sram_macros/lib/${macro_cell}_TT_1p8V_25C.lib

# Cells never used by repair
set dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
}

# Synthesis
set top orf
# Mapping also leaves out clock and delay cells, which belong to the clock
# tree and hold repair, latches, and flops without a plain scan twin.
set synth_dont_use [concat $dont_use {
  sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_*
  sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*
  sky130_fd_sc_hd__dl* sky130_fd_sc_hd__sd* sky130_fd_sc_hd__sed* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfrbp_*
}]
set clock_period_ns 12.71565
# Units kept as modules, so that every lane keeps its own registers and the
# SRAM wrappers keep their request registers and address inverters.
set kept_modules {
  orf_axis_in orf_column_writer orf_sram_512x32 orf_window_loader orf_converter
  orf_window_array orf_radius orf_distance_lane orf_support_counter orf_axis_out orf_axil_regs
}

# Floorplan
set utilization_pct 46
# Highest placed utilization that the later stages can route
set utilization_max_pct 60
set aspect_ratio 1.4
# Core fixed at RTL freeze, {width height} in um, so that a smaller netlist
# keeps the outline and the pins (die 2594.4 x 1863.2 um).
set core_size {2564.04 1825.12}
set core_margin 15.0
set west_channel 60.0
set trunk_channel 100.0
# Global routing tiles are 15 met2 pitches (6.9 um) square from the die origin.
# A macro edge that cuts deep into a tile overflowed it, so the corridor edges
# sit about 0.8 um into their tiles, and the macro sides on tile edges.
set routing_tile 6.9
set macro_edge_offset 0.8
set macro_edge_tolerance 0.5
set macro_halo 3.0
# Channel blockages stop this far beyond port 0's west-face pins
set port0_window_margin 12.0
# Largest distance from an address inverter to its macro pin
set address_driver_distance 25.0
set pin_layer_horizontal met3
set pin_layer_vertical met2
set clock_pin_layer met4
set tap_distance 14

# Macro instances of pair k, angle macro then range macro
set macro_patterns {*u_sram_angle_%d/* *u_sram_range_%d/*}

# Routing
set signal_layers {met1 met4}

# Power grid
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met4_offset 13.57
set met5_pitch 27.2
set met5_offset 13.6

# Placement. The logic covers about a fifth of the free core, and a lower
# density spreads it along the corridor. At 0.55 the window array's lane
# multiplexers packed into one spot that global routing could not clear.
set place_density 0.35
set scan_chains 8
set scan_chain_cfg 7

# Wire parasitics for estimates before extraction, in kohm/um and pF/um
set layer_rc {
  met1 {8.929e-04 1.72375e-04}
  met2 {8.929e-04 1.36233e-04}
  met3 {1.567e-04 2.14962e-04}
  met4 {1.567e-04 1.48128e-04}
  met5 {1.781e-05 1.54087e-04}
}
