# Global routing

source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_corners $build/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(BENXI_SDC_FUNC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# Route signals up to the level's top layer, and clocks on M4 and above
set_routing_layers -signal M2-$::env(BENXI_TOP_LAYER) -clock M4-$::env(BENXI_TOP_LAYER)

# Reserve more of M2 and M3 than of the layers above
# M2 also carries the cells' pin access, and the detailed router left most of
# its violations there at a flat adjustment of 0.25. Reserving half of M2
# moves long wires up to M4 and M5, which were a third used or less.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$::env(BENXI_TOP_LAYER) 0.15
# At the top, M6 and M7 are the only layers over the partitions. With 15%
# reserved, the first detailed-route pass left 26,057 markers, most of them
# end-of-line keep-outs and shorts on M6, beside the grid's straps (run
# benxi_pcu_route_first). Reserving 30% of M6 sends wire round the
# partitions through the top's own rows; 25% of M7 as well overflowed.
if {$::env(BENXI_LEVEL) eq "benxi_pcu"} {
  set_global_routing_layer_adjustment M6 0.3
}
file mkdir $build/reports
global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on the global routes, then route the changed nets again
# Setup is repaired in the functional mode only, whose period binds. Hold
# is repaired in both modes, each with its own constraints.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
# The top repairs on placement estimates and then routes every net again.
# Its repair on incremental global routes stopped with GRT-0228, an edge
# usage of 65,535 (the counter's limit) where the limit was 3,300: the
# incremental update lost count at one edge (run benxi_pcu_route_first).
set incremental [expr {$::env(BENXI_LEVEL) ne "benxi_pcu"}]
if {[info exists ::env(BENXI_GRT_INCREMENTAL)]} {
  set incremental $::env(BENXI_GRT_INCREMENTAL)
}
if {$incremental} {
  global_route -start_incremental
} else {
  estimate_parasitics -placement
}
# Repair slew with a margin in the partition
# Its extracted wires read up to 22% more slew than the global routes did:
# the receive reset synchronizer's net stood at 392 ps against 320 ps in
# sign-off (run pcu_port_route_rebuild).
set slew_margin [expr {$::env(BENXI_LEVEL) eq "pcu_port" ? 15 : 0}]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -repair_tns 100
# Free the HB delay cells for hold repair
# The platform bars every fractional-drive cell, these among them. One HB
# cell gives the delay of several BUFx2, so hold repair needs far fewer cells.
unset_dont_use [get_lib_cells HB*]
# The partition keeps 8 ps, since hold inside a block can read a few ps
# worse in flat timing across the hierarchy than in the block alone, and
# the first routed partition kept only 1.6 ps of the 5 ps asked for here.
set hold_margin [expr {$::env(BENXI_LEVEL) eq "pcu_port" ? 8 : 5}]
# Give the partition's hold endpoints delay cells in passes first
# repair_timing -hold took most of the stage's 43 minutes on the partition
# (run pcu_port_route_rebuild), timing the design again after each trial.
proc delay_partition_holds {margin} {
  if {$::env(BENXI_LEVEL) ne "pcu_port"} {
    return
  }
  source $::env(BENXI_ROOT)/flow/pcu_port/hold_delay.tcl
  set delays [delay_hold_endpoints $margin 150.0 {{HB1xp67_ASAP7_75t_R 20 55} {HB2xp67_ASAP7_75t_R 35 95}
    {HB3xp67_ASAP7_75t_R 50 140} {HB4xp67_ASAP7_75t_R 70 200}} 3]
  puts "$delays delay cells at hold endpoints"
}
delay_partition_holds $hold_margin
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10} message]} {
  puts "hold repair stopped: $message"
}
read_constraints $::env(BENXI_SDC_SHIFT)
set_propagated_clock [all_clocks]
if {$incremental} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
# Repair slew again where scan_en is live
# Under the functional case analysis scan_en is a constant, and at the top
# the clock gates' SE pins at the end of its tree reached 438 ps of slew
# against 320 ps (run benxi_pcu_route_second).
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
delay_partition_holds $hold_margin
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies 1
if {$incremental} {
  global_route -end_incremental -congestion_report_file $build/reports/congestion_incremental.rpt
} else {
  global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion_after_repair.rpt -verbose
}

# Report timing on the global routes after repair
read_constraints $::env(BENXI_SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Report the cells added here
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
puts "$added cells added on the global routes"

save_stage 5_1_grt.odb
