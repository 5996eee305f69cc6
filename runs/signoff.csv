name,figure,value
granulite,bench_lock_tile_cycles,449
granulite,bench_mbist_cycles,10281
granulite,bench_tile_cycles,449
granulite,bench_watchface_tile_cycles,8447
granulite,cell_area_um2,1.32249e+06
granulite,core_area_um2,4.83019e+06
granulite,die_area_um2,8.8804e+06
granulite,excepted_endpoints,12362
granulite,exceptions,37
granulite,hold_slack_ns,-0.350165
granulite,max_delays_ns,49.71
granulite,period_ns,9.71
granulite,power_mw,41.2187
granulite,setup_slack_ns,-6.07208
granulite,synth_cells,64669
granulite,timed_endpoints,82514
granulite,wire_length_um,6.02178e+06
