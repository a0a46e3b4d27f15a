# benxi_pcu timing repair on the reinforced routed database
#
# The repair of stage 5_4_fix timed its new cells without wires. Routed,
# its clock buffers for slew came later than it had seen, and its hold
# buffers took more of the setup slack: hold at FF -41.4 ps on the SI pins
# behind those clock buffers, and setup at SS -60.8 ps on the clock-gate
# enables of port 3's register fields. This stage extracts the routed
# database again, lists the clock pins over the slew limit at TT, and
# repairs in a second session (route_timing_apply.tcl), with setup margin
# kept in the hold repair.

set ::env(BENXI_CORNER) TT
source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_stage $build/5_5_power.odb

# Give the cut layers the platform's via resistances, which extraction reads
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# Extract once for every corner
file mkdir $build/reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/5_6_timing_before.spef

set ::clock_tree_built 1
read_constraints $::env(BENXI_SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $build/reports/5_6_timing_before.spef

# List the clock pins of flops, latches and gates over the slew limit
set limit 55
set block [ord::get_db_block]
set list [open $build/reports/5_6_timing_clock_slew.txt w]
set over 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DLL|ICG)} [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  set slew [get_property [get_pins [$clock getName]] slew_max]
  if {$slew > $limit} {
    puts $list [list [$clock getName] [[$clock getNet] getName] [format %.1f $slew]]
    incr over
  }
}
close $list
puts "clock pins over $limit ps at TT: $over"

# Repair in a session of its own, since extraction dropped the router's patches
exec openroad -exit -no_splash -threads $::env(NUM_CORES) $::env(BENXI_ROOT)/flow/benxi_pcu/route_timing_apply.tcl \
  >@ stdout 2>@ stderr
