run,level,stage,mode,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
pcu_port_scan_enable,pcu_port,place,func,-112.1,-18982.9,-3.4,,,,
pcu_port_scan_enable,pcu_port,place,shift,-31535.4,-149038242.5,-4.0,,,,
benxi_pcu_reset_paths,benxi_pcu,place,func,-518.3,-2332.0,17.4,,,,
place_first_rtl,pcu_port,place,func,10.9,0.0,-4.1,,,4959,31504
place_first_rtl,pcu_port,place,shift,35.9,0.0,-4.1,,,4959,31504
place_first_rtl,benxi_pcu,place,func,6.2,0.0,17.3,,,43816,29395
place_first_rtl,benxi_pcu,place,shift,350.3,0.0,17.3,,,43816,29395
pcu_port_route_first,pcu_port,cts TT,func,59.3,0.0,9.8,,,5612,38304
pcu_port_route_first,pcu_port,cts SS,func,3.0,0.0,10.0,,,5612,38304
pcu_port_route_first,pcu_port,cts FF,func,83.1,0.0,3.7,,,5612,38304
pcu_port_route_first,pcu_port,cts TT,shift,292.0,0.0,9.8,,,5612,38304
pcu_port_route_first,pcu_port,cts SS,shift,57.7,0.0,10.0,,,5612,38304
pcu_port_route_first,pcu_port,cts FF,shift,422.3,0.0,3.7,,,5612,38304
pcu_port_route_first,pcu_port,grt SS,func,-68.6,-1344.0,7.1,0,,5612,38304
pcu_port_route_first,pcu_port,grt TT,func,49.3,0.0,-3.8,0,,5612,38304
pcu_port_route_first,pcu_port,grt FF,func,73.2,0.0,-10.9,0,,5612,38304
pcu_port_route_first,pcu_port,grt SS,shift,-2.2,-2.2,-4.4,0,,5612,38304
pcu_port_route_first,pcu_port,grt TT,shift,248.9,0.0,-3.8,0,,5612,38304
pcu_port_route_first,pcu_port,grt FF,shift,389.9,0.0,-10.9,0,,5612,38304
benxi_pcu_route_first,benxi_pcu,cts SS,func,-416.7,-599.2,5.1,,,44421,24759
benxi_pcu_route_first,benxi_pcu,cts TT,func,-248.8,-248.8,6.1,,,44421,24759
benxi_pcu_route_first,benxi_pcu,cts FF,func,-154.8,-154.8,5.0,,,44421,24759
benxi_pcu_route_first,benxi_pcu,cts SS,shift,5.1,0.0,5.1,,,44421,24759
benxi_pcu_route_first,benxi_pcu,cts TT,shift,178.1,0.0,6.1,,,44421,24759
benxi_pcu_route_first,benxi_pcu,cts FF,shift,276.5,0.0,5.0,,,44421,24759
benxi_pcu_route_first,benxi_pcu,grt SS,func,-418.2,-4811.3,7.7,0,,44457,25106
benxi_pcu_route_first,benxi_pcu,grt TT,func,-250.2,-277.7,7.6,0,,44457,25106
benxi_pcu_route_first,benxi_pcu,grt FF,func,-156.3,-156.3,-7.9,0,,44457,25106
benxi_pcu_route_first,benxi_pcu,grt SS,shift,-958.0,-3711.0,7.7,0,,44457,25106
benxi_pcu_route_first,benxi_pcu,grt TT,shift,177.8,0.0,7.6,0,,44457,25106
benxi_pcu_route_first,benxi_pcu,grt FF,shift,277.4,0.0,-7.9,0,,44457,25106
pcu_port_route_second,pcu_port,grt SS,func,2.2,0.0,19.2,0,,5575,
pcu_port_route_second,pcu_port,grt FF,func,142.4,0.0,4.6,0,,5575,
pcu_port_route_second,pcu_port,grt SS,shift,5.5,0.0,19.2,0,,5575,
pcu_port_route_second,pcu_port,routed SS,func,2.2,0.0,17.6,0,9,5573,
pcu_port_route_second,pcu_port,routed TT,func,126.0,0.0,7.3,0,9,5573,
pcu_port_route_second,pcu_port,routed FF,func,163.9,0.0,1.6,0,9,5573,
pcu_port_route_second,pcu_port,routed SS,shift,25.1,0.0,17.6,0,9,5573,
pcu_port_route_second,pcu_port,routed TT,shift,270.3,0.0,7.3,0,9,5573,
pcu_port_route_second,pcu_port,routed FF,shift,399.8,0.0,1.6,0,9,5573,
benxi_pcu_route_first,benxi_pcu,route pass 1,,,,,,26057,44457,25106
benxi_pcu_route_first,benxi_pcu,grt on routed views before repair,func,-371.7,-7575.3,-14.5,0,,,
pcu_port_route_third,pcu_port,grt after repair,func,-16.9,-16.9,5.7,0,,5562,
pcu_port_route_third,pcu_port,routed before ECO (flow extraction) SS,func,-22.5,-46.5,18.3,0,0,,
pcu_port_route_third,pcu_port,routed after ECO (sign-off) SS,func,2.6,0.0,18.3,0,0,5534,35290
pcu_port_route_third,pcu_port,routed after ECO (sign-off) FF,func,140.3,0.0,2.2,0,0,5534,35290
pcu_port_route_third,pcu_port,routed after ECO (sign-off) SS,shift,33.1,0.0,18.3,0,0,5534,35290
benxi_pcu_route_second,benxi_pcu,grt on the third partition views SS,func,-314.3,-5270.8,-122.9,0,,,
benxi_pcu_route_second,benxi_pcu,grt on the third partition views FF,func,-73.8,-73.8,-89.8,0,,,
benxi_pcu_route_second,benxi_pcu,route pass 1,,,,,,22043,,
benxi_pcu_route_second,benxi_pcu,route 5 passes,,,,,,9317,,
benxi_pcu_route_second,benxi_pcu,routed (sign-off) SS,func,-252.7,,-124.9,,9327,4275,25875
benxi_pcu_route_second,benxi_pcu,routed (sign-off) SS,shift,98.0,,-124.9,,9327,4275,25875
benxi_pcu_route_second,benxi_pcu,routed (sign-off) FF,func,,,-90.7,,9327,4275,25875
benxi_pcu_route_second,both,flat timing SS,func,-154.2,-3435.0,-7.1,,,,
benxi_pcu_route_second,both,flat timing FF,func,-36.2,-36.2,-42.4,,,,
pcu_port_route_fourth,pcu_port,grt after repair,func,-0.1,-0.1,7.0,0,,5578,
pcu_port_route_fourth,pcu_port,routed (flow extraction) SS,func,3.4,0.0,19.0,0,0,,
pcu_port_route_fourth,pcu_port,routed (sign-off) SS,func,3.4,0.0,19.0,0,0,5550,35422
pcu_port_route_fourth,pcu_port,routed (sign-off) FF,func,174.5,0.0,5.2,0,0,5550,35422
pcu_port_route_fourth,pcu_port,routed (sign-off) SS,shift,10.9,0.0,19.0,0,0,5550,35422
benxi_pcu_route_third,benxi_pcu,grt after repair (estimate) SS,func,-82.9,-304.8,5.0,0,,,
benxi_pcu_route_third,benxi_pcu,routed (sign-off) SS,func,-10.0,-16.0,-14.4,0,0,4637,28250
benxi_pcu_route_third,benxi_pcu,routed (sign-off) FF,func,97.6,0.0,-32.7,0,0,4637,28250
benxi_pcu_route_third,benxi_pcu,routed (sign-off) SS,shift,76.0,0.0,-14.4,0,0,4637,28250
release_1_0,both,flat timing SS,func,-7.0,-9.2,-14.4,,,,
release_1_0,both,flat timing FF,func,113.5,0.0,-32.7,,,,
benxi_pcu_route_fix,benxi_pcu,5_4_fix and 5_5_power (sign-off) SS,func,-60.8,-669.8,-12.8,0,0,,
benxi_pcu_route_fix,benxi_pcu,5_4_fix and 5_5_power (sign-off) FF,func,,,-41.4,0,0,,
benxi_pcu_route_fix,benxi_pcu,routed (sign-off) SS,func,7.8,0.0,18.0,0,0,4728,29094
benxi_pcu_route_fix,benxi_pcu,routed (sign-off) FF,func,100.4,0.0,-1.0,0,0,4728,29094
benxi_pcu_route_fix,benxi_pcu,routed (sign-off) SS,shift,80.2,0.0,18.0,0,0,4728,29094
benxi_pcu_route_fix,benxi_pcu,5_7_hold routed (sign-off) FF,func,,,1.2,0,0,4728,29094
benxi_pcu_route_grid,benxi_pcu,routed (sign-off) SS,func,5.6,0.0,21.9,0,0,4745,29258
benxi_pcu_route_grid,benxi_pcu,routed (sign-off) FF,func,243.0,0.0,1.2,0,0,4745,29258
benxi_pcu_route_grid,benxi_pcu,routed (sign-off) SS,shift,81.8,0.0,21.9,0,0,4745,29258
clean_build_f43f5b2,benxi_pcu,routed (sign-off) SS,func,8.5,0.0,20.5,0,0,4747,29278
clean_build_f43f5b2,benxi_pcu,routed (sign-off) FF,func,100.1,0.0,3.3,0,0,4747,29278
clean_build_f43f5b2,benxi_pcu,routed (sign-off) SS,shift,80.2,0.0,20.5,0,0,4747,29278
clean_build_f43f5b2,benxi_pcu,routed (sign-off) FF,shift,314.6,0.0,3.3,0,0,4747,29278
pcu_port_route_repairs,pcu_port,routed (sign-off) SS,func,1.9,0.0,15.5,0,0,5822,37472
pcu_port_route_repairs,pcu_port,routed (sign-off) FF,func,173.8,0.0,1.4,0,0,5822,37472
benxi_pcu_route_repairs,benxi_pcu,routed (sign-off) SS,func,3.5,0.0,6.0,0,0,4547,27906
benxi_pcu_route_repairs,benxi_pcu,routed (sign-off) FF,func,240.9,0.0,3.0,0,0,4547,27906
benxi_pcu_route_repairs,benxi_pcu,routed (sign-off) SS,shift,167.0,0.0,6.0,0,0,4547,27906
pcu_port_route_rebuild,pcu_port,global route,func,-27.4,-557.2,0.1,,,5824,
pcu_port_route_rebuild,pcu_port,routed (sign-off) SS,func,0.7,0.0,,0,0,5792,
pcu_port_route_rebuild,pcu_port,routed (sign-off) FF,func,,,-5.1,0,0,5792,
pcu_port_route_rebuild,pcu_port,routed (sign-off) FF,shift,,,-8.7,0,0,5792,
pcu_port_start_queue_first,pcu_port,global route,func,-156.6,-20767.5,3.0,,,5828,
pcu_port_start_queue_first,pcu_port,routed (5_3_eco) SS,func,-9.9,-93.8,3.5,,226,,
pcu_port_start_queue,pcu_port,global route,func,-135.8,-33959.9,-32.5,,,5798,
pcu_port_start_queue,pcu_port,routed (5_3_eco) SS,func,-57.4,-9366.2,-13.0,,43,,
pcu_port_start_queue,pcu_port,routed (sign-off) SS,func,-43.9,,,,32,5778,
pcu_port_start_queue,pcu_port,routed (sign-off) FF,shift,,,-12.2,,32,5778,
pcu_port_start_queue_buffered,pcu_port,global route,func,-43.7,-558.9,6.3,,,,
benxi_pcu_start_queue_first,benxi_pcu,global route,func,-104.9,-235.6,-18.8,,,44099,
benxi_pcu_start_queue_place,benxi_pcu,place,func,48.2,0.0,3.8,,,44163,
