# Scan replacement: every flop becomes its scan twin, enabled by scan_en
source [file dirname [info script]]/common.tcl
set out $build/scan
file mkdir $out
read_stage $build/pdn/orf.odb
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The twin has the same pins plus SCD and SCE, and the instance keeps its name.
# SCD stays open until the chains are stitched after global placement.
set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(df\w+)$} [$master getName] -> flop]} {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$flop]
  if {$twin eq "NULL"} {
    error "[$inst getName]: $flop has no scan twin"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr replaced
}
global_connect
puts "scan: $replaced flops replaced"

# Flops that are still plain
set plain 0
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__df* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops are not scan flops"
}

write_db $out/orf.odb
