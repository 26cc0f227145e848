name,figure,value
giau_gre,bench_cycles,17984
giau_gre,bench_shared_bus_throughput_pct,88.54
giau_gre,bench_throughput_pct,91.1
giau_gre,cell_area_um2,3828.85
giau_gre,core_area_um2,66220.3
giau_gre,die_area_um2,67001.7
giau_gre,excepted_endpoints,16364
giau_gre,exceptions,16
giau_gre,hold_slack_ns,0.015288
giau_gre,max_delays_ns,11.25
giau_gre,period_ns,1.25
giau_gre,power_mw,138.369
giau_gre,setup_slack_ns,0.097295
giau_gre,synth_cells,14122
giau_gre,timed_endpoints,29016
giau_gre,wire_length_um,263938
giau_gre_eco,bench_cycles,17984
giau_gre_eco,bench_shared_bus_throughput_pct,88.54
giau_gre_eco,bench_throughput_pct,91.1
giau_gre_eco,cell_area_um2,3876.56
giau_gre_eco,core_area_um2,66220.3
giau_gre_eco,die_area_um2,67001.7
giau_gre_eco,eco_cells_added_moved_pct,6.81465
giau_gre_eco,excepted_endpoints,15835
giau_gre_eco,exceptions,16
giau_gre_eco,hold_slack_ns,0.00114
giau_gre_eco,max_delays_ns,11.25
giau_gre_eco,period_ns,1.25
giau_gre_eco,power_mw,138.665
giau_gre_eco,setup_slack_ns,0.028765
giau_gre_eco,synth_cells,13619
giau_gre_eco,timed_endpoints,28180
giau_gre_eco,wire_length_um,314698
gre_gather,bench_cycles,17984
gre_gather,bench_shared_bus_throughput_pct,88.54
gre_gather,bench_throughput_pct,91.1
gre_gather,cell_area_um2,4774.85
gre_gather,core_area_um2,11745.9
gre_gather,die_area_um2,11905.2
gre_gather,excepted_endpoints,0
gre_gather,exceptions,3
gre_gather,hold_slack_ns,0.004854
gre_gather,period_ns,1.25
gre_gather,power_mw,21.5928
gre_gather,setup_slack_ns,0.075188
gre_gather,synth_cells,27280
gre_gather,timed_endpoints,32126
gre_gather,wire_length_um,210290
gre_tile,bench_cycles,17984
gre_tile,bench_shared_bus_throughput_pct,88.54
gre_tile,bench_throughput_pct,91.1
gre_tile,cell_area_um2,1703.86
gre_tile,core_area_um2,8817.98
gre_tile,die_area_um2,8949.32
gre_tile,excepted_endpoints,0
gre_tile,exceptions,3
gre_tile,hold_slack_ns,0.006853
gre_tile,period_ns,1.25
gre_tile,power_mw,25.7316
gre_tile,setup_slack_ns,0.05846
gre_tile,synth_cells,13368
gre_tile,timed_endpoints,6176
gre_tile,wire_length_um,97273.5
