# Apply the Vt swaps chosen by eco.tcl to the routed partition
# Each line of the list names an instance and its new master, which has the
# same footprint and pins, so the routing stands as it is.

source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_stage $build/5_2_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
set count 0
set list [open $build/reports/5_3_eco_swaps.txt]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] eq ""} continue
  lassign $line name master
  set inst [$block findInst $name]
  set new [$db findMaster $master]
  if {$inst eq "NULL" || $new eq "NULL"} {
    error "eco_apply: no instance $name or no master $master"
  }
  $inst swapMaster $new
  incr count
}
close $list
puts "swapped $count masters"
check_placement -verbose
save_stage 5_3_eco.odb
