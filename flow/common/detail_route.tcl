# Detailed routing

source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_stage $build/5_1_grt.odb
set_routing_layers -signal M2-$::env(BENXI_TOP_LAYER) -clock M4-$::env(BENXI_TOP_LAYER)

file mkdir $build/reports
# Stop after the iterations that converge
# The first try reached 9 violations in seven iterations, then held there
# through stubborn-tile iterations of 7 minutes each.
detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 7 -save_guide_updates -verbose 1

save_stage 5_2_route.odb
