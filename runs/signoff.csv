name,figure,value
granulite,bench_lock_tile_cycles,449
granulite,bench_mbist_cycles,10281
granulite,bench_tile_cycles,449
granulite,bench_watchface_tile_cycles,8447
granulite,cell_area_um2,1.38895e+06
granulite,core_area_um2,5.18718e+06
granulite,die_area_um2,9.3636e+06
granulite,excepted_endpoints,12590
granulite,exceptions,37
granulite,hold_slack_ns,-0.332153
granulite,max_delays_ns,49.71
granulite,period_ns,9.71
granulite,power_mw,42.3361
granulite,setup_slack_ns,0.138309
granulite,synth_cells,69479
granulite,timed_endpoints,82696
granulite,wire_length_um,6.84135e+06
