name,figure,value
tpg_sector,bench_cycles,6831
tpg_sector,bench_hits_per_cycle,8
tpg_sector,cell_area_um2,383138
tpg_sector,core_area_um2,1.26399e+06
tpg_sector,die_area_um2,1.29135e+06
tpg_sector,excepted_endpoints,6536
tpg_sector,exceptions,14
tpg_sector,hold_slack_ns,0.055991
tpg_sector,max_delays_ns,15.6364
tpg_sector,period_ns,7.2727
tpg_sector,power_mw,28.4847
tpg_sector,setup_slack_ns,0.443915
tpg_sector,synth_cells,18212
tpg_sector,timed_endpoints,31667
tpg_sector,wire_length_um,1.93623e+06
tpg_top,bench_cycles,6831
tpg_top,bench_hits_per_cycle,8
tpg_top,cell_area_um2,562420
tpg_top,core_area_um2,3.0729e+06
tpg_top,die_area_um2,8.82e+06
tpg_top,excepted_endpoints,11950
tpg_top,exceptions,14
tpg_top,hold_slack_ns,0.064174
tpg_top,max_delays_ns,15.6
tpg_top,period_ns,7.2727
tpg_top,power_mw,125.779
tpg_top,setup_slack_ns,0.644173
tpg_top,synth_cells,16183
tpg_top,timed_endpoints,56819
tpg_top,wire_length_um,3.14535e+06
