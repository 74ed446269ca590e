# Synthesis of orf to sky130_fd_sc_hd, run as yosys -c flow/synth.tcl
yosys -import
source [file dirname [info script]]/settings.tcl
set out $::env(STAGE_DIR)

# Kit cells and the SRAM as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $slow_lib
read_liberty -overwrite -setattr liberty_cell -lib $macro_lib

# RTL
read_slang -D SYNTHESIS --top $top --keep-hierarchy --compat=vcs --ignore-assertions \
  --blackboxed-module $macro_cell {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Units stay modules, everything below them is flattened into them
foreach module $kept_modules {
  setattr -mod -set keep_hierarchy 1 "$module\$*"
}

# Generic synthesis with Booth multipliers. Carry chains stay Brent-Kung: with
# ABC mapping to a delay target they meet the clock with fewer cells than
# Kogge-Stone.
synth -top $top -flatten -booth -noabc
opt -purge

# Flops take the name of the register they hold
splitnets
yosys rename -wire t:*DFF*

# Flops and logic
set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt

# ABC maps to a 9.5 ns delay target, which leaves the rest of the stage to
# wires. Its default script missed the converter's rotations by 3 ns at the
# slow corner.
setundef -zero
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $constraints "set_load 0.005"
close $constraints
abc -script [file dirname [info script]]/abc.script -liberty $slow_lib {*}$dont_use_args \
  -constr $out/abc.constr -D [expr {round($clock_period_ns * 1000)}]

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
check -assert -mapped

# Results
tee -o $out/stat.txt stat -liberty $slow_lib -liberty $macro_lib -top $top
write_verilog -noattr -noexpr -nohex -nodec $out/orf.v
