# benxi_pcu last repairs on the routed database
#
# The repair of stage 5_6_timing buffers the clock pins over the slew limit
# and repairs hold in the same session, before the new clock nets have
# wires. On the build of the repaired RTL its clock buffer for slew
# timing_clock_slew_0 drove 13 register-field flops through 49 fF: their
# clock slew at TT was 109 ps against the 60 ps limit, their clock came
# 30 ps later than that repair had timed it, and the scan shift paths into
# them missed hold at FF by up to 24.6 ps after routing
# (u_registers.drops_q[1] SI), which the Vt swaps of 5_7_hold do not mend.
# This stage extracts the routed database of 5_8_finish and, in a second
# session (route_eco_apply.tcl), splits the clock nets whose register pins
# are still over the slew limit at TT and gives each endpoint under its hold
# margin at FF a hold buffer at its pin, in both modes, with the changed
# nets estimated from placement. It also draws the SRAMs' topmost M6 straps
# into the channels between them (channel_m6.tcl gives
# the reason), then routes every signal net again on its guides.

set ::env(BENXI_CORNER) TT
source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_stage $build/5_8_finish.odb

# Give the cut layers the platform's via resistances, which extraction reads
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# Extract once for every corner
file mkdir $build/reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/5_9_eco_before.spef

# List the register clock pins over the slew limit at TT, with 3 ps of margin
# The clock nets that the repairs after routing add are signal nets in the
# database, so the pins are found from the registers, not from the nets.
# The margin is 3 ps, not the 5 ps of 5_4_fix: on the build of the repaired
# RTL seven flops behind one register-field clock gate stood at 55.1 to
# 55.6 ps on wires that no stage had changed, and a buffer would only move
# their clock.
set ::clock_tree_built 1
read_constraints $::env(BENXI_SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $build/reports/5_9_eco_before.spef
set limit 57
set list [open $build/reports/5_9_eco_clock_slew.txt w]
set over 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getType] eq "BLOCK"} continue
  set slew [get_property $pin slew_max]
  if {$slew > $limit} {
    puts $list [list [$iterm getName] [[$iterm getNet] getName] [format %.1f $slew]]
    incr over
  }
}
close $list
puts "register clock pins over $limit ps at TT: $over"

# Repair in a session with both corners
exec openroad -exit -no_splash -threads $::env(NUM_CORES) $::env(BENXI_ROOT)/flow/benxi_pcu/route_eco_apply.tcl \
  >@ stdout 2>@ stderr
