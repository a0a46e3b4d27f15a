name,figure,value
pcu_port,bench_cycles,14233
pcu_port,bench_words_per_cycle,0.99953
pcu_port,cell_area_um2,5534.29
pcu_port,core_area_um2,8367.75
pcu_port,die_area_um2,8812.74
pcu_port,excepted_endpoints,772
pcu_port,exceptions,13
pcu_port,hold_slack_ns,0.002192
pcu_port,max_delays_ns,0.8
pcu_port,period_ns,1
pcu_port,power_mw,15.3784
pcu_port,setup_slack_ns,0.002583
pcu_port,synth_cells,30477
pcu_port,timed_endpoints,31615
pcu_port,wire_length_um,203985
