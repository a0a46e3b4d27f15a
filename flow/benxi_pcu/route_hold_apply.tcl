# benxi_pcu hold repair by Vt swap, applied at SS

set ::env(BENXI_CORNER) SS
source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_stage $build/5_6_timing.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(BENXI_SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $build/reports/5_7_hold.spef

proc setup_slack {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}
set before [setup_slack]
puts [format "setup at SS before the swaps %.2f ps" $before]

# Keep each swap only while setup at SS stays above 5 ps or its value before
set floor [expr {min($before, 5.0)}]
set kept 0
set list [open $build/reports/5_7_hold_swaps.txt]
foreach line [split [read $list] "\n"] {
  if {[llength $line] != 2} continue
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 92 "no instance $name"
  }
  set old [[$inst getMaster] getName]
  set cell [get_cells [$inst getName]]
  replace_cell $cell $master
  if {[setup_slack] < $floor} {
    replace_cell $cell $old
    puts "$name stays $old for setup"
  } else {
    puts "$name swapped to $master"
    incr kept
  }
}
close $list
puts [format "%d cells swapped to RVT, setup at SS %.2f ps" $kept [setup_slack]]
check_placement -verbose

save_stage 5_7_hold.odb
