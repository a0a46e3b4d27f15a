name,figure,value
benxi_pcu,bench_cycles,14146
benxi_pcu,bench_words_per_cycle,0.99972
benxi_pcu,cell_area_um2,4547.31
benxi_pcu,core_area_um2,86220.3
benxi_pcu,die_area_um2,89672.8
benxi_pcu,excepted_endpoints,24
benxi_pcu,exceptions,25
benxi_pcu,hold_slack_ns,0.003028
benxi_pcu,max_delays_ns,0.8
benxi_pcu,period_ns,1
benxi_pcu,power_mw,207.629
benxi_pcu,setup_slack_ns,0.00352
benxi_pcu,synth_cells,16716
benxi_pcu,timed_endpoints,35637
benxi_pcu,wire_length_um,405795
pcu_port,bench_cycles,14146
pcu_port,bench_words_per_cycle,0.99972
pcu_port,cell_area_um2,5778.42
pcu_port,core_area_um2,8401.58
pcu_port,die_area_um2,8848.78
pcu_port,excepted_endpoints,2224
pcu_port,exceptions,13
pcu_port,hold_slack_ns,-0.012239
pcu_port,max_delays_ns,0.8
pcu_port,period_ns,1
pcu_port,power_mw,16.5043
pcu_port,setup_slack_ns,-0.043937
pcu_port,synth_cells,32119
pcu_port,timed_endpoints,32200
pcu_port,wire_length_um,230995
