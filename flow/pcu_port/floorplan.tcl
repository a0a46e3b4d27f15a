# pcu_port floorplan

source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_stage $build/2_1_scan.odb
read_constraints $::env(BENXI_SDC_FUNC)
check_constrained "functional mode"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the synthesis buffers, which placement rebuilds where timing needs them
# ABC's speed script buffers and upsizes for its own load model: 2,896
# buffers, 216 um2 of the 5,136.7 um2 that sized the core. Placement's
# repair brought the area back to within 3 um2 of the buffered netlist.
remove_buffers

# Sum the cell area that sets the core
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Hold the core at 148.176 um wide, 1.08 um inside the die
# The width is the smallest near the aspect of 45 by 116 um that leaves the
# top's channels at least one 5.472 um strap pitch and at most 10 um wide
# (the top's floorplan stops with FLW-0063 otherwise; a width of 153.36 um
# left 5.33 um). The rows then give 58% of the cells. With the rows 0.54 um
# inside the die, the detailed router left 116 of its 226 markers within
# 10 um of the PHY pins on the south edge, where 1.08 um left none.
set utilization 0.58
set margin 1.08
set width 148.176
set rows [expr {round($cell_area / $utilization / ($width * 0.27))}]
set height [expr {$rows * 0.27}]
set actual [expr {$cell_area / ($width * $height)}]
puts [format "cell area %.1f um2, core %.3f x %.3f um (%d rows), utilization %.1f%%" \
  $cell_area $width $height $rows [expr {100.0 * $actual}]]
if {abs($actual - $utilization) > 0.005} {
  utl::error FLW 64 [format "utilization %.1f%% is off the partition's 58%%" \
    [expr {100.0 * $actual}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# Record the area that set the core for the floorplan check
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area
odb::dbDoubleProperty_create $block floorplan_utilization $utilization

# Spread tie cells so that one tie does not feed the whole block
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

save_stage 2_2_floorplan.odb
