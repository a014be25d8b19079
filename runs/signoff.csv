name,figure,value
fecd,bench_block_cycles,128
fecd,bench_latency_cycles,904
fecd,cell_area_um2,17152.2
fecd,core_area_um2,39917
fecd,die_area_um2,41710.5
fecd,hold_slack_ns,0.005692
fecd,period_ns,1
fecd,power_mw,115
fecd,setup_slack_ns,0.034387
fecd,synth_cells,102321
fecd,wire_length_um,837496
