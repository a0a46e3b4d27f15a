# benxi_pcu repair on the routed database
#
# The routed top of run benxi_pcu_route_third missed hold at FF by up to
# 32.7 ps on 256 endpoints in its extracted wires, where the repair on
# placement estimates had left 5 ps. The routed tree of the port registers
# ran up to 100 ps later than the gated branches beside them, and the SRAMs'
# write pins need 50 ps of hold. The same routes left 24 clock pins over the
# 60 ps clock slew at TT, one port register 62 ps from the mean arrival, and
# 17 clock-gate enables over 320 ps at SS. This stage extracts the routed
# database at TT, lists the clock pins over the slew limit, and repairs in a
# second session on the extracted wires (route_fix_apply.tcl), which routes
# only the nets it changed.

set ::env(BENXI_CORNER) TT
source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_stage $build/5_3_eco.odb

# Give the cut layers the platform's via resistances, which extraction reads
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# Extract once for every corner
file mkdir $build/reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/5_4_fix_before.spef

set ::clock_tree_built 1
read_constraints $::env(BENXI_SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $build/reports/5_4_fix_before.spef

# List the clock sinks over the slew limit, with 5 ps of margin
set limit 55
set block [ord::get_db_block]
set list [open $build/reports/5_4_fix_clock_slew.txt w]
set over 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^(BUF|INV|HB|CKINV)} [[[$iterm getInst] getMaster] getName]]} continue
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {$slew > $limit} {
      puts $list [list [$iterm getName] [$net getName] [format %.1f $slew]]
      incr over
    }
  }
}
close $list
puts "clock sinks over $limit ps at TT: $over"

# Repair in a session of its own, since extraction dropped the router's patches
exec openroad -exit -no_splash -threads $::env(NUM_CORES) $::env(BENXI_ROOT)/flow/benxi_pcu/route_fix_apply.tcl \
  >@ stdout 2>@ stderr
