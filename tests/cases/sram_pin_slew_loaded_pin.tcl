# script: scripts/sram_pin_slew.tcl
# expect: over the bound of
# 0.3 pF more on the net of one SRAM address pin, at every corner
set pin [lindex [get_pins u_sram_*/macro/addr0*] 0]
set_load 0.3 [get_nets -of_objects $pin]
