name,figure,value
orf,bench_cycles_per_point,13
orf,cell_area_um2,570452
orf,core_area_um2,4.67968e+06
orf,die_area_um2,4.83389e+06
orf,die_aspect,1.39244
orf,excepted_endpoints,8
orf,exceptions,6
orf,hold_slack_ns,0.033408
orf,max_delays_ns,12.7157
orf,period_ns,12.7157
orf,power_mw,94.5162
orf,setup_slack_ns,0.706079
orf,synth_cells,52031
orf,timed_endpoints,35348
orf,wire_length_um,2.89352e+06
