name,figure,value
msd_tile,bench_symbols_per_tile_cycle,0.889
msd_tile,cell_area_um2,2040.73
msd_tile,core_area_um2,3290.41
msd_tile,die_area_um2,3338.5
msd_tile,excepted_endpoints,0
msd_tile,exceptions,2
msd_tile,hold_slack_ns,0.01472
msd_tile,period_ns,1.176
msd_tile,power_mw,4.88429
msd_tile,setup_slack_ns,0.091753
msd_tile,synth_cells,11864
msd_tile,timed_endpoints,7470
msd_tile,wire_length_um,61262.9
msd_top,bench_symbols_per_tile_cycle,0.889
msd_top,cell_area_um2,6851.94
msd_top,core_area_um2,167924
msd_top,die_area_um2,168052
msd_top,excepted_endpoints,488
msd_top,exceptions,18
msd_top,hold_slack_ns,0.010004
msd_top,max_delays_ns,1.176
msd_top,period_ns,1.176
msd_top,power_mw,207.263
msd_top,setup_slack_ns,0.118856
msd_top,synth_cells,18496
msd_top,timed_endpoints,38604
msd_top,wire_length_um,877142
