name,figure,value
dcn_engine,bench_cycles,1416
dcn_engine,bench_cycles_per_pixel_tap,16
dcn_engine,cell_area_um2,3120.11
dcn_engine,core_area_um2,73895.4
dcn_engine,die_area_um2,75381.8
dcn_engine,excepted_endpoints,0
dcn_engine,exceptions,3
dcn_engine,hold_slack_ns,0.019943
dcn_engine,period_ns,1
dcn_engine,power_mw,111.666
dcn_engine,setup_slack_ns,0.047887
dcn_engine,synth_cells,16190
dcn_engine,timed_endpoints,26503
dcn_engine,wire_length_um,328733
mac_tile,bench_cycles,1416
mac_tile,bench_cycles_per_pixel_tap,16
mac_tile,cell_area_um2,2278.58
mac_tile,core_area_um2,3681.33
mac_tile,die_area_um2,3964.07
mac_tile,excepted_endpoints,0
mac_tile,exceptions,1
mac_tile,hold_slack_ns,0.011589
mac_tile,period_ns,1
mac_tile,power_mw,6.28778
mac_tile,setup_slack_ns,0.042703
mac_tile,synth_cells,11691
mac_tile,timed_endpoints,15405
mac_tile,wire_length_um,64916.9
