# expect: flops on a chain of the other clock
# Chain 7, which belongs to clk_cfg, stitched through a clk_core flop
foreach inst [$block getInsts] {
  if {[string match u_axis_in/* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
    [$inst findITerm SCD] connect [[$block findBTerm {scan_in[7]}] getNet]
    [$block findBTerm {scan_out[7]}] connect [[$inst findITerm Q] getNet]
    break
  }
}
