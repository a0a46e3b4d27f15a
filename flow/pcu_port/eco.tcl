# pcu_port timing and slew ECO on the routed database
#
# The routed partition of run pcu_port_route_third missed setup at SS by
# 7.1 ps (five sop_search endpoints) and the flag_fail budget by 17.3 ps,
# and two pins were 11 and 9 ps over the 320 ps slew limit, in sign-off's
# own extraction. This stage repairs them on the extracted routes: slew by
# repair_design, setup by sizing, Vt swap and pin swap alone, so that no
# net is split. Only the nets of changed or moved cells are routed again.

source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_corners $build/5_2_route.odb
set ::clock_tree_built 1
read_constraints $::env(BENXI_SDC_FUNC)
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$::env(BENXI_TOP_LAYER) -clock M4-$::env(BENXI_TOP_LAYER)
# Extract once, and give the parasitics to each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/reports
write_spef $build/reports/5_3_eco_before.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/reports/5_3_eco_before.spef
}

puts "before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators

# Note each cell's master and place, to find what the repair changes
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin 5 -sequence "sizeup,swap,vt_swap" -repair_tns 100
unset_dont_use [get_lib_cells HB*]
if {[catch {repair_timing -hold -hold_margin 8 -max_buffer_percent 1} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect

# Take the wires off every net of a new, resized or moved cell
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO changed $changed cells, rerouting [dict size $nets] nets"
global_route -end_incremental

detailed_route -output_drc $build/reports/5_3_eco_drc.rpt -droute_end_iter 7 -verbose 1

# Report on the new routes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/5_3_eco_after.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/reports/5_3_eco_after.spef
}
puts "after the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -violators

save_stage 5_3_eco.odb
