name,figure,value
dcn_engine,bench_cycles,1416
dcn_engine,bench_cycles_per_pixel_tap,16
dcn_engine,cell_area_um2,3134.86
dcn_engine,core_area_um2,73895.4
dcn_engine,die_area_um2,75381.8
dcn_engine,excepted_endpoints,0
dcn_engine,exceptions,3
dcn_engine,hold_slack_ns,0.019902
dcn_engine,period_ns,1
dcn_engine,power_mw,88.7797
dcn_engine,setup_slack_ns,0.035844
dcn_engine,synth_cells,13342
dcn_engine,timed_endpoints,26656
dcn_engine,wire_length_um,322369
mac_tile,bench_cycles,1416
mac_tile,bench_cycles_per_pixel_tap,16
mac_tile,cell_area_um2,2183.5
mac_tile,core_area_um2,3681.33
mac_tile,die_area_um2,3964.07
mac_tile,excepted_endpoints,0
mac_tile,exceptions,1
mac_tile,hold_slack_ns,0.011756
mac_tile,period_ns,1
mac_tile,power_mw,4.99507
mac_tile,setup_slack_ns,0.041857
mac_tile,synth_cells,13758
mac_tile,timed_endpoints,15408
mac_tile,wire_length_um,56813.4
