name,figure,value
fecd,bench_block_cycles,128
fecd,bench_latency_cycles,904
fecd,cell_area_um2,17128.9
fecd,core_area_um2,39917
fecd,die_area_um2,41710.5
fecd,excepted_endpoints,1428
fecd,exceptions,20
fecd,hold_slack_ns,0.001285
fecd,max_delays_ns,11
fecd,period_ns,1
fecd,power_mw,115.497
fecd,setup_slack_ns,0.033642
fecd,synth_cells,102321
fecd,timed_endpoints,79736
fecd,wire_length_um,835528
