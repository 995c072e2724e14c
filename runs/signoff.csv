name,figure,value
mce_tile,bench_cycles,1280
mce_tile,bench_raw_tile_cycles,65
mce_tile,bench_tile_cycles,32
mce_tile,cell_area_um2,5370.4
mce_tile,core_area_um2,9431.1
mce_tile,die_area_um2,9642.05
mce_tile,excepted_endpoints,0
mce_tile,exceptions,2
mce_tile,hold_slack_ns,0.008483
mce_tile,period_ns,0.888
mce_tile,power_mw,12.4034
mce_tile,setup_slack_ns,0.053875
mce_tile,synth_cells,23647
mce_tile,timed_endpoints,30574
mce_tile,wire_length_um,263590
