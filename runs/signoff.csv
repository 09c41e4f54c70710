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
msd_tile-950,bench_symbols_per_tile_cycle,0.889
msd_tile-950,cell_area_um2,2051.38
msd_tile-950,core_area_um2,3290.41
msd_tile-950,die_area_um2,3338.5
msd_tile-950,excepted_endpoints,0
msd_tile-950,exceptions,2
msd_tile-950,hold_slack_ns,0.014728
msd_tile-950,period_ns,1.052
msd_tile-950,power_mw,5.50729
msd_tile-950,setup_slack_ns,0.04806
msd_tile-950,synth_cells,12130
msd_tile-950,timed_endpoints,7470
msd_tile-950,wire_length_um,62392.5
msd_tile-b,bench_symbols_per_tile_cycle,0.889
msd_tile-b,cell_area_um2,2074.09
msd_tile-b,core_area_um2,3290.41
msd_tile-b,die_area_um2,3338.5
msd_tile-b,excepted_endpoints,0
msd_tile-b,exceptions,2
msd_tile-b,hold_slack_ns,0.014774
msd_tile-b,period_ns,1.176
msd_tile-b,power_mw,4.96038
msd_tile-b,setup_slack_ns,0.072348
msd_tile-b,synth_cells,11864
msd_tile-b,timed_endpoints,7470
msd_tile-b,wire_length_um,61688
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
msd_top-950,bench_symbols_per_tile_cycle,0.889
msd_top-950,cell_area_um2,7104.59
msd_top-950,core_area_um2,167924
msd_top-950,die_area_um2,168052
msd_top-950,excepted_endpoints,488
msd_top-950,exceptions,18
msd_top-950,hold_slack_ns,0.010016
msd_top-950,max_delays_ns,1.052
msd_top-950,period_ns,1.052
msd_top-950,power_mw,224.952
msd_top-950,setup_slack_ns,0.155815
msd_top-950,synth_cells,18580
msd_top-950,timed_endpoints,38604
msd_top-950,wire_length_um,913819
msd_top-950-eco1,bench_symbols_per_tile_cycle,0.889
msd_top-950-eco1,cell_area_um2,7106.89
msd_top-950-eco1,core_area_um2,167924
msd_top-950-eco1,die_area_um2,168052
msd_top-950-eco1,excepted_endpoints,488
msd_top-950-eco1,exceptions,18
msd_top-950-eco1,hold_slack_ns,0.010016
msd_top-950-eco1,max_delays_ns,1.052
msd_top-950-eco1,period_ns,1.052
msd_top-950-eco1,power_mw,224.953
msd_top-950-eco1,setup_slack_ns,0.03889
msd_top-950-eco1,synth_cells,18802
msd_top-950-eco1,timed_endpoints,38604
msd_top-950-eco1,wire_length_um,915942
msd_top-950-eco3,bench_symbols_per_tile_cycle,0.889
msd_top-950-eco3,cell_area_um2,7107.02
msd_top-950-eco3,core_area_um2,167924
msd_top-950-eco3,die_area_um2,168052
msd_top-950-eco3,excepted_endpoints,488
msd_top-950-eco3,exceptions,18
msd_top-950-eco3,hold_slack_ns,0.010016
msd_top-950-eco3,max_delays_ns,1.052
msd_top-950-eco3,period_ns,1.052
msd_top-950-eco3,power_mw,224.952
msd_top-950-eco3,setup_slack_ns,0.038898
msd_top-950-eco3,synth_cells,18648
msd_top-950-eco3,timed_endpoints,38604
msd_top-950-eco3,wire_length_um,916178
msd_top-b,bench_symbols_per_tile_cycle,0.889
msd_top-b,cell_area_um2,7166.04
msd_top-b,core_area_um2,167924
msd_top-b,die_area_um2,168052
msd_top-b,excepted_endpoints,488
msd_top-b,exceptions,18
msd_top-b,hold_slack_ns,0.0099
msd_top-b,max_delays_ns,1.176
msd_top-b,period_ns,1.176
msd_top-b,power_mw,208.735
msd_top-b,setup_slack_ns,0.104687
msd_top-b,synth_cells,18505
msd_top-b,timed_endpoints,38604
msd_top-b,wire_length_um,898962
msd_top-b-eco2,bench_symbols_per_tile_cycle,0.889
msd_top-b-eco2,cell_area_um2,7166.04
msd_top-b-eco2,core_area_um2,167924
msd_top-b-eco2,die_area_um2,168052
msd_top-b-eco2,excepted_endpoints,488
msd_top-b-eco2,exceptions,18
msd_top-b-eco2,hold_slack_ns,0.0099
msd_top-b-eco2,max_delays_ns,1.176
msd_top-b-eco2,period_ns,1.176
msd_top-b-eco2,power_mw,208.738
msd_top-b-eco2,setup_slack_ns,0.067129
msd_top-b-eco2,synth_cells,18518
msd_top-b-eco2,timed_endpoints,38604
msd_top-b-eco2,wire_length_um,900850
msd_top-b-eco3,bench_symbols_per_tile_cycle,0.889
msd_top-b-eco3,cell_area_um2,7166.04
msd_top-b-eco3,core_area_um2,167924
msd_top-b-eco3,die_area_um2,168052
msd_top-b-eco3,excepted_endpoints,488
msd_top-b-eco3,exceptions,18
msd_top-b-eco3,hold_slack_ns,0.0099
msd_top-b-eco3,max_delays_ns,1.176
msd_top-b-eco3,period_ns,1.176
msd_top-b-eco3,power_mw,208.738
msd_top-b-eco3,setup_slack_ns,0.066816
msd_top-b-eco3,synth_cells,18458
msd_top-b-eco3,timed_endpoints,38604
msd_top-b-eco3,wire_length_um,901353
msd_top-eco1,bench_symbols_per_tile_cycle,0.889
msd_top-eco1,cell_area_um2,6853.88
msd_top-eco1,core_area_um2,167924
msd_top-eco1,die_area_um2,168052
msd_top-eco1,excepted_endpoints,488
msd_top-eco1,exceptions,18
msd_top-eco1,hold_slack_ns,0.010004
msd_top-eco1,max_delays_ns,1.176
msd_top-eco1,period_ns,1.176
msd_top-eco1,power_mw,207.264
msd_top-eco1,setup_slack_ns,0.063411
msd_top-eco1,synth_cells,18504
msd_top-eco1,timed_endpoints,38604
msd_top-eco1,wire_length_um,878504
