# benxi_pcu port buffers and electrical repair

source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_stage $build/3_2_stitch.odb

# Repair under the shift constraints, where scan_en is live
# Under the functional case analysis the resizer takes scan_en for a constant
# and leaves its net of several thousand SE pins unbuffered.
read_constraints $::env(BENXI_SDC_SHIFT)
set_routing_layers -signal M2-$::env(BENXI_TOP_LAYER) -clock M4-$::env(BENXI_TOP_LAYER)
estimate_parasitics -placement

# Buffer every switching port, then take the buffers off the ports that only
# meet a partition pin
# The PHY pins sit on the south edge under the partition pins they feed, and
# the partition buffers them inside. The top has no rows there, so its port
# buffers stood north of the partitions, and each PHY net ran up over the
# partition and back: global routing then overflowed in the strip between
# the die edge and the partitions.
buffer_ports -inputs -outputs
# Give 1 when every pin on a net, the port buffer's own aside, is a partition's
proc partition_only {net buffer} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
      return 0
    }
    incr count
  }
  return [expr {$count > 0}]
}
set removed {}
set unbuffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![string match "input*" [$inst getName]] && ![string match "output*" [$inst getName]]} continue
    set other [expr {[$iterm isInputSignal] ? [[$inst findITerm Y] getNet] : [[$inst findITerm A] getNet]}]
    if {$other ne "NULL" && [partition_only $other $inst]} {
      lappend removed [$inst getName]
      lappend unbuffered [$bterm getName]
    }
  }
}
puts "port buffers on partition pins: [llength $removed]"
if {[llength $removed] > 0} {
  remove_buffers {*}$removed
}
# Keep those nets as they are, so that no later repair buffers them again
set held 0
foreach name $unbuffered {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {[partition_only $net NULL]} {
    $net setDoNotTouch 1
    incr held
  }
}
puts "nets held between ports and partition pins: $held"
if {$held < [llength $removed]} {
  error "only $held of [llength $removed] unbuffered port nets were found again"
}
# Buffer high-fanout nets as trees by gain before the slew repair
# Without it, repair_design strung the top's scan_en (about 3,000 SE pins
# over 660 um) as one chain of some 60 BUFx24, 6 ns long, and shift missed
# setup by 793 ps on the global routes. With a gain of 4, the partition pins'
# scan_en arrived within 470 ps of the port on the placement.
repair_design -buffer_gain 4.0
report_design_area

save_stage 3_3_resize.odb
