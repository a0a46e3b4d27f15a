# benxi_pcu floorplan

source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_stage $build/2_1_scan.odb
read_constraints $::env(BENXI_SDC_FUNC)
check_constrained "functional mode"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the top's cells, the SRAMs and the partition footprints
set cell_area 0.0
set sram_area 0.0
set partition_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq "pcu_port"} {
    set partition_area [expr {$partition_area + $area}]
    set partition_width [expr {[$master getWidth] / double($dbu)}]
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "cells %.1f um2, SRAMs %.1f um2, partitions %.1f um2" $cell_area $sram_area $partition_area]

# Size a 5:1 die whose core holds all three at 52%
# The core sits 2.16 um inside the die, so (5h - 2m)(h - 2m) = core area.
set utilization 0.52
set margin 2.16
set core_area [expr {($cell_area + $sram_area + $partition_area) / $utilization}]
set height [expr {(12 * $margin + sqrt(144 * $margin ** 2 - 20 * (4 * $margin ** 2 - $core_area))) / 10}]

# Widen the strip if the partition row does not fit
# The row starts 20 um from the core's west edge and has 4 um to spare at the
# east end. The partitions repeat at the largest whole number of M5 strap
# pitches that keeps the channels at 10 um or less, so that the top's straps
# stand on the same tracks over every partition edge. A channel narrower
# than one strap pitch could miss a strap of the top's grid.
set west_end 20.0
set strap_pitch 5.472
set partition_pitch [expr {floor(($partition_width + 10.0) / $strap_pitch) * $strap_pitch}]
set channel [expr {$partition_pitch - $partition_width}]
if {$channel < $strap_pitch} {
  utl::error FLW 63 [format "channels of %.3f um are narrower than the strap pitch" $channel]
}
set row_width [expr {$west_end + 4 * $partition_width + 3 * $channel + 4.0}]
if {5 * $height - 2 * $margin < $row_width} {
  set height [expr {($row_width + 2 * $margin) / 5.0}]
  puts "the partition row sets the width"
}

# Round the core to whole rows and the die to 5:1 on the 0.216 um grid
set core_height [expr {ceil(($height - 2 * $margin) / 0.27) * 0.27}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {round(5 * $die_height / 0.216) * 0.216}]
set core_width [expr {floor(($die_width - 2 * $margin) / 0.216) * 0.216}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $sram_area + $partition_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Record the areas that set the core for the floorplan check
odb::dbDoubleProperty_create $block floorplan_cell_area [expr {$cell_area + $sram_area + $partition_area}]
odb::dbDoubleProperty_create $block floorplan_utilization $utilization
odb::dbDoubleProperty_create $block floorplan_west_end $west_end
odb::dbDoubleProperty_create $block floorplan_channel $channel
odb::dbDoubleProperty_create $block floorplan_partition_pitch $partition_pitch
odb::dbDoubleProperty_create $block floorplan_strap_pitch $strap_pitch

# Spread tie cells so that one tie does not feed the whole level
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

save_stage 2_2_floorplan.odb
