name,figure,value
mce_tile,bench_cycles,1330
mce_tile,bench_raw_tile_cycles,65
mce_tile,bench_sram_to_tile_cycles,4
mce_tile,bench_tile_cycles,32
mce_tile,cell_area_um2,5351.81
mce_tile,core_area_um2,9431.1
mce_tile,die_area_um2,9642.05
mce_tile,excepted_endpoints,0
mce_tile,exceptions,2
mce_tile,hold_slack_ns,0.008958
mce_tile,period_ns,0.888
mce_tile,power_mw,12.1182
mce_tile,setup_slack_ns,0.05179
mce_tile,synth_cells,23647
mce_tile,timed_endpoints,30574
mce_tile,wire_length_um,263125
mce_top,bench_cycles,1330
mce_top,bench_raw_tile_cycles,65
mce_top,bench_sram_to_tile_cycles,4
mce_top,bench_tile_cycles,32
mce_top,cell_area_um2,12623
mce_top,core_area_um2,168713
mce_top,die_area_um2,168934
mce_top,excepted_endpoints,204
mce_top,exceptions,18
mce_top,hold_slack_ns,0.003734
mce_top,max_delays_ns,16.095
mce_top,period_ns,0.888
mce_top,power_mw,213.27
mce_top,setup_slack_ns,0.048083
mce_top,synth_cells,49470
mce_top,timed_endpoints,71836
mce_top,wire_length_um,2.14266e+06
