name,figure,value
msd_tile,bench_symbols_per_tile_cycle,0.889
msd_tile,cell_area_um2,1995.04
msd_tile,core_area_um2,3290.41
msd_tile,die_area_um2,3338.5
msd_tile,excepted_endpoints,0
msd_tile,exceptions,2
msd_tile,hold_slack_ns,0.009955
msd_tile,period_ns,1.176
msd_tile,power_mw,4.79065
msd_tile,setup_slack_ns,0.092159
msd_tile,synth_cells,11864
msd_tile,timed_endpoints,7470
msd_tile,wire_length_um,60760.3
