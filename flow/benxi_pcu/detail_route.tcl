# benxi_pcu detailed routing

source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_stage $build/5_1_grt.odb
set_routing_layers -signal M2-$::env(BENXI_TOP_LAYER) -clock M4-$::env(BENXI_TOP_LAYER)

file mkdir $build/reports
# Stop after thirteen passes
# The first pass over the top took 45 min on 6 threads and left 23,034
# markers, 8,562 of them end-of-line keep-outs on M6 (the top on the
# partition views of run pcu_port_route_second), and five passes left 9,317
# at the partitions' pins. With the pins spread, the passes after the first
# only repair what it leaves. They are capped so that the stage ends in a
# known time; markers left are reported.
detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 12 -save_guide_updates -verbose 1

save_stage 5_2_route.odb
