name,figure,value
tpg_sector,bench_cycles,6787
tpg_sector,bench_hits_per_cycle,2
tpg_sector,cell_area_um2,393532
tpg_sector,core_area_um2,1.3253e+06
tpg_sector,die_area_um2,1.35332e+06
tpg_sector,excepted_endpoints,5924
tpg_sector,exceptions,14
tpg_sector,hold_slack_ns,0.075262
tpg_sector,max_delays_ns,10.8
tpg_sector,period_ns,7.2727
tpg_sector,power_mw,25.7032
tpg_sector,setup_slack_ns,0.665414
tpg_sector,synth_cells,17822
tpg_sector,timed_endpoints,31139
tpg_sector,wire_length_um,1.86421e+06
tpg_sector_150,bench_cycles,6787
tpg_sector_150,bench_hits_per_cycle,2
tpg_sector_150,cell_area_um2,393532
tpg_sector_150,core_area_um2,1.3253e+06
tpg_sector_150,die_area_um2,1.35332e+06
tpg_sector_150,excepted_endpoints,5924
tpg_sector_150,exceptions,14
tpg_sector_150,hold_slack_ns,0.075262
tpg_sector_150,max_delays_ns,10.8
tpg_sector_150,period_ns,6.6667
tpg_sector_150,power_mw,28.0393
tpg_sector_150,setup_slack_ns,0.195778
tpg_sector_150,synth_cells,17822
tpg_sector_150,timed_endpoints,31139
tpg_sector_150,wire_length_um,1.86421e+06
tpg_sector_disable,bench_cycles,6787
tpg_sector_disable,bench_hits_per_cycle,2
tpg_sector_disable,cell_area_um2,397838
tpg_sector_disable,core_area_um2,1.3253e+06
tpg_sector_disable,die_area_um2,1.35332e+06
tpg_sector_disable,excepted_endpoints,6568
tpg_sector_disable,exceptions,14
tpg_sector_disable,hold_slack_ns,0.036106
tpg_sector_disable,max_delays_ns,10.8
tpg_sector_disable,period_ns,7.2727
tpg_sector_disable,power_mw,27.7802
tpg_sector_disable,setup_slack_ns,0.558321
tpg_sector_disable,synth_cells,18545
tpg_sector_disable,timed_endpoints,31931
tpg_sector_disable,wire_length_um,1.86861e+06
tpg_sector_disable_150,bench_cycles,6787
tpg_sector_disable_150,bench_hits_per_cycle,2
tpg_sector_disable_150,cell_area_um2,397838
tpg_sector_disable_150,core_area_um2,1.3253e+06
tpg_sector_disable_150,die_area_um2,1.35332e+06
tpg_sector_disable_150,excepted_endpoints,6568
tpg_sector_disable_150,exceptions,14
tpg_sector_disable_150,hold_slack_ns,0.036106
tpg_sector_disable_150,max_delays_ns,10.8
tpg_sector_disable_150,period_ns,6.6667
tpg_sector_disable_150,power_mw,30.3051
tpg_sector_disable_150,setup_slack_ns,0.255321
tpg_sector_disable_150,synth_cells,18545
tpg_sector_disable_150,timed_endpoints,31931
tpg_sector_disable_150,wire_length_um,1.86861e+06
tpg_top,bench_cycles,6831
tpg_top,bench_hits_per_cycle,8
tpg_top,cell_area_um2,591297
tpg_top,core_area_um2,3.1169e+06
tpg_top,die_area_um2,9.0738e+06
tpg_top,excepted_endpoints,9840
tpg_top,exceptions,14
tpg_top,hold_slack_ns,0.083653
tpg_top,max_delays_ns,15.6
tpg_top,period_ns,7.2727
tpg_top,power_mw,115.506
tpg_top,setup_slack_ns,0.876883
tpg_top,synth_cells,15636
tpg_top,timed_endpoints,53724
tpg_top,wire_length_um,3.24093e+06
tpg_top_150,bench_cycles,6831
tpg_top_150,bench_hits_per_cycle,8
tpg_top_150,cell_area_um2,591297
tpg_top_150,core_area_um2,3.1169e+06
tpg_top_150,die_area_um2,9.0738e+06
tpg_top_150,excepted_endpoints,9840
tpg_top_150,exceptions,14
tpg_top_150,hold_slack_ns,0.083653
tpg_top_150,max_delays_ns,15.6
tpg_top_150,period_ns,6.6667
tpg_top_150,power_mw,126.003
tpg_top_150,setup_slack_ns,0.270883
tpg_top_150,synth_cells,15636
tpg_top_150,timed_endpoints,53724
tpg_top_150,wire_length_um,3.24093e+06
tpg_top_disable,bench_cycles,6831
tpg_top_disable,bench_hits_per_cycle,8
tpg_top_disable,cell_area_um2,567626
tpg_top_disable,core_area_um2,3.1169e+06
tpg_top_disable,die_area_um2,9.0738e+06
tpg_top_disable,excepted_endpoints,11966
tpg_top_disable,exceptions,14
tpg_top_disable,hold_slack_ns,0.077271
tpg_top_disable,max_delays_ns,15.6
tpg_top_disable,period_ns,7.2727
tpg_top_disable,power_mw,123.346
tpg_top_disable,setup_slack_ns,1.26433
tpg_top_disable,synth_cells,15752
tpg_top_disable,timed_endpoints,57027
tpg_top_disable,wire_length_um,3.23186e+06
tpg_top_disable_150,bench_cycles,6831
tpg_top_disable_150,bench_hits_per_cycle,8
tpg_top_disable_150,cell_area_um2,567626
tpg_top_disable_150,core_area_um2,3.1169e+06
tpg_top_disable_150,die_area_um2,9.0738e+06
tpg_top_disable_150,excepted_endpoints,11966
tpg_top_disable_150,exceptions,14
tpg_top_disable_150,hold_slack_ns,0.077271
tpg_top_disable_150,max_delays_ns,15.6
tpg_top_disable_150,period_ns,6.6667
tpg_top_disable_150,power_mw,134.556
tpg_top_disable_150,setup_slack_ns,0.658326
tpg_top_disable_150,synth_cells,15752
tpg_top_disable_150,timed_endpoints,57027
tpg_top_disable_150,wire_length_um,3.23186e+06
