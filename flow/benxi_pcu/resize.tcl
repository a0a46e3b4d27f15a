# benxi_pcu port buffers and electrical repair

source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_stage $build/3_2_stitch.odb

# Repair under the shift constraints, where scan_en is live
# Under the functional case analysis the resizer takes scan_en for a constant
# and leaves its net of several thousand SE pins unbuffered.
read_constraints $::env(BENXI_SDC_SHIFT)
set_routing_layers -signal M2-$::env(BENXI_TOP_LAYER) -clock M4-$::env(BENXI_TOP_LAYER)
estimate_parasitics -placement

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
