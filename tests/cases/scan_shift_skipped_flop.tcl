# expect: FAIL: chain 5 delivers the pattern after
# Flop 101 of chain 5 takes its scan input from flop 99, so flop 100 drops out of the chain
set net [[$block findBTerm {scan_in[5]}] getNet]
for {set position 1} {$position <= 101} {incr position} {
  lassign [lindex [chain_successors $net] 0] kind scan_input
  set net [[[$scan_input getInst] findITerm Q] getNet]
  if {$position == 99} {
    set skipped_from $net
  }
}
$scan_input connect $skipped_from
