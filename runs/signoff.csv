name,figure,value
lane,bench_cycles,92883
lane,bench_cycles_per_tile,1024
lane,cell_area_um2,6729.76
lane,core_area_um2,18478.1
lane,die_area_um2,19105.6
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.000753
lane,period_ns,1.25
lane,power_mw,31.5984
lane,setup_slack_ns,0.051008
lane,synth_cells,43482
lane,timed_endpoints,33694
lane,wire_length_um,190063
top,bench_cycles,92883
top,bench_cycles_per_tile,1024
top,cell_area_um2,3423.6
top,core_area_um2,97965.9
top,die_area_um2,99363.3
top,excepted_endpoints,336
top,exceptions,20
top,hold_slack_ns,0.000992
top,max_delays_ns,1.25
top,period_ns,1.25
top,power_mw,141.2
top,setup_slack_ns,0.084751
top,synth_cells,23690
top,timed_endpoints,14794
top,wire_length_um,221780
