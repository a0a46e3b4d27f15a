# benxi_pcu port buffers and electrical repair

source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_stage $build/3_2_stitch.odb

# Repair under the shift constraints, where scan_en is live
# Under the functional case analysis the resizer takes scan_en for a constant
# and leaves its net of several thousand SE pins unbuffered.
read_constraints $::env(BENXI_SDC_SHIFT)
set_routing_layers -signal M2-$::env(BENXI_TOP_LAYER) -clock M4-$::env(BENXI_TOP_LAYER)
estimate_parasitics -placement

# Move the first stage of each reset synchronizer beside its pin
# The reset inputs are timed by a max delay of 800 ps that counts from the
# port's budget at the mean clock arrival, which leaves some 160 ps for the
# path into the first stage. Placed beside its loads, 166 um from the pin,
# the core synchronizer's first stage missed it by 33 ps at SS after repair
# at the tree stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach {port cell} {core_rst_n u_reset.u_core_sync.stage1* cfg_rst_n u_reset.u_cfg_sync.stage1*} {
  set stages [get_cells $cell]
  if {[llength $stages] != 1} {
    utl::error FLW 78 "found [llength $stages] first stages of the synchronizer of $port, expected 1"
  }
  set box [[$block findBTerm $port] getBBox]
  set x [expr {max([$core xMin] + 2 * $dbu, min([$core xMax] - 4 * $dbu, [$box xMin]))}]
  set y [expr {max([$core yMin] + 2 * $dbu, min([$core yMax] - 4 * $dbu, [$box yMin]))}]
  [sta::sta_to_db_inst $stages] setLocation $x $y
  puts "[get_full_name $stages] placed beside $port"
}

# Buffer every switching port
# The PHY and receive ports meet partition pins only. Their buffers stand in
# the rows between the south edge and the partition row.
buffer_ports -inputs -outputs

# Buffer high-fanout nets as trees by gain before the slew repair
# Without it, repair_design strung the top's scan_en (about 3,000 SE pins
# over 660 um) as one chain of some 60 BUFx24, 6 ns long, and shift missed
# setup by 793 ps on the global routes. With a gain of 4, the partition pins'
# scan_en arrived within 470 ps of the port on the placement.
repair_design -buffer_gain 4.0
report_design_area

save_stage 3_3_resize.odb
