# expect: utilization
# Settings whose routable ceiling lies below the placed utilization
set utilization_max_pct 40
