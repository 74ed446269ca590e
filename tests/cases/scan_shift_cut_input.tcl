# expect: FAIL: chain 3 does not deliver the pattern
# The first flop of chain 3 loses its connection from scan_in[3]
lassign [lindex [chain_successors [[$block findBTerm {scan_in[3]}] getNet]] 0] kind first
$first disconnect
