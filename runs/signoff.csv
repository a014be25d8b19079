name,figure,value
fecd,bench_block_cycles,128
fecd,bench_latency_cycles,904
fecd,cell_area_um2,17960.9
fecd,core_area_um2,43117.6
fecd,die_area_um2,44980.1
fecd,excepted_endpoints,1428
fecd,exceptions,20
fecd,hold_slack_ns,0.008382
fecd,max_delays_ns,11
fecd,period_ns,1
fecd,power_mw,116.279
fecd,setup_slack_ns,0.038517
fecd,synth_cells,109463
fecd,timed_endpoints,79736
fecd,wire_length_um,884504
