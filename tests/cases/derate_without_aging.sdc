# Negative case for the aging derate check: the late cell derate covers variation only
# expect: late data rise cell derate 1.05 is below 1.09
create_clock -name clk_core -period 12.71565 [get_ports clk_core]
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.14 $sram
set_timing_derate -early -cell_delay 0.90 $sram
