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
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
# Free the HB delay cells for hold repair
# The platform bars every fractional-drive cell, these among them. One HB
# cell gives the delay of several BUFx2, so hold repair needs far fewer cells.
unset_dont_use [get_lib_cells HB*]
# The partition keeps 8 ps, since hold inside a block can read a few ps
# worse in flat timing across the hierarchy than in the block alone, and
# the first routed partition kept only 1.6 ps of the 5 ps asked for here.
set hold_margin [expr {$::env(BENXI_LEVEL) eq "pcu_port" ? 8 : 5}]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10} message]} {
  puts "hold repair stopped: $message"
}
read_constraints $::env(BENXI_SDC_SHIFT)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies 1
global_route -end_incremental -congestion_report_file $build/reports/congestion_incremental.rpt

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
