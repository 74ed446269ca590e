# Sign-off configuration of the level orf
include = "signoff/orf.limits.toml"
design = "design.json"

[files]
synth = "build/orf/synth/orf.v"
odb = "build/orf/final/orf.odb"
gds = "build/orf/final/orf.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
