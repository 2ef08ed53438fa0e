name,figure,value
lane,bench_cycles,92883
lane,bench_cycles_per_tile,1024
lane,cell_area_um2,6890.48
lane,core_area_um2,18478.1
lane,die_area_um2,19105.6
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.000131
lane,period_ns,1.25
lane,power_mw,31.6599
lane,setup_slack_ns,0.028846
lane,synth_cells,43482
lane,timed_endpoints,33694
lane,wire_length_um,192972
lane_eco,bench_cycles,92883
lane_eco,bench_cycles_per_tile,1024
lane_eco,cell_area_um2,6893.34
lane_eco,core_area_um2,18478.1
lane_eco,die_area_um2,19105.6
lane_eco,eco_share_pct,0.379342
lane_eco,excepted_endpoints,0
lane_eco,exceptions,4
lane_eco,hold_slack_ns,0.000159
lane_eco,period_ns,1.25
lane_eco,power_mw,31.6956
lane_eco,setup_slack_ns,0.028514
lane_eco,synth_cells,43351
lane_eco,timed_endpoints,33694
lane_eco,wire_length_um,195131
lane_meco,bench_cycles,92883
lane_meco,bench_cycles_per_tile,1024
lane_meco,cell_area_um2,6893.34
lane_meco,core_area_um2,18478.1
lane_meco,die_area_um2,19105.6
lane_meco,excepted_endpoints,0
lane_meco,exceptions,4
lane_meco,hold_slack_ns,0.000159
lane_meco,period_ns,1.25
lane_meco,power_mw,31.6959
lane_meco,setup_slack_ns,0.027156
lane_meco,synth_cells,43564
lane_meco,timed_endpoints,33694
lane_meco,wire_length_um,195550
top,bench_cycles,92883
top,bench_cycles_per_tile,1024
top,cell_area_um2,3468.39
top,core_area_um2,97965.9
top,die_area_um2,99363.3
top,excepted_endpoints,336
top,exceptions,20
top,hold_slack_ns,0.001153
top,max_delays_ns,1.25
top,period_ns,1.25
top,power_mw,141.631
top,setup_slack_ns,0.042256
top,synth_cells,23455
top,timed_endpoints,14798
top,wire_length_um,218959
top_eco,bench_cycles,92883
top_eco,bench_cycles_per_tile,1024
top_eco,cell_area_um2,3468.39
top_eco,core_area_um2,97965.9
top_eco,die_area_um2,99363.3
top_eco,excepted_endpoints,336
top_eco,exceptions,20
top_eco,hold_slack_ns,0.001153
top_eco,max_delays_ns,1.25
top_eco,period_ns,1.25
top_eco,power_mw,141.76
top_eco,setup_slack_ns,0.042256
top_eco,synth_cells,23455
top_eco,timed_endpoints,14798
top_eco,wire_length_um,218959
top_meco,bench_cycles,92883
top_meco,bench_cycles_per_tile,1024
top_meco,cell_area_um2,3468.39
top_meco,core_area_um2,97965.9
top_meco,die_area_um2,99363.3
top_meco,excepted_endpoints,336
top_meco,exceptions,20
top_meco,hold_slack_ns,0.001153
top_meco,max_delays_ns,1.25
top_meco,period_ns,1.25
top_meco,power_mw,141.762
top_meco,setup_slack_ns,0.042256
top_meco,synth_cells,23455
top_meco,timed_endpoints,14798
top_meco,wire_length_um,218959
