# benxi_pcu hold-buffer share

source $::env(BENXI_ROOT)/flow/common/setup.tcl

set stage $::env(BENXI_STAGE)
read_db $build/$stage.odb

# Add up the hold buffers against every standard cell, fill, taps and decaps left out
# The repair names each buffer it adds for hold "hold" and a number.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match "hold*" [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area == 0} {
  utl::error FLW 80 "$build/$stage.odb has no standard cells"
}

file mkdir $build/reports
set line [format "stage %s hold_buffers %d hold_area_um2 %.2f cell_area_um2 %.2f hold_share_pct %.2f" \
  $stage $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
set report [open $build/reports/hold_share_$stage.txt w]
puts $report $line
close $report
puts $line
