# Timing repair after the clock tree

source $::env(BENXI_ROOT)/flow/common/setup.tcl

set mode $::env(BENXI_MODE)
set input $::env(BENXI_INPUT)
set output $::env(BENXI_OUTPUT)

load_corners $build/$input

# Time the built tree
# Port delays then count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints $::env(BENXI_SDC_[string toupper $mode])
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-$::env(BENXI_TOP_LAYER) -clock M4-$::env(BENXI_TOP_LAYER)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup, then hold with a margin for sign-off's own extraction
# Shift mode only repairs hold, since its 10 ns period leaves setup free.
if {$mode eq "func"} {
  repair_timing -setup -repair_tns 100
}
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
# Go on when the buffer limit stops the repair, so that the misses left show in the reports
# Free the HB delay cells for hold repair
# The platform bars every fractional-drive cell, these among them. One HB
# cell gives the delay of several BUFx2, so hold repair needs far fewer cells.
unset_dont_use [get_lib_cells HB*]

# Delay the partition's PHY capture data ahead of the buffer rows, then
# give its hold endpoints delay cells at their pins
if {$::env(BENXI_LEVEL) eq "pcu_port"} {
  if {$mode eq "func"} {
    source $::env(BENXI_ROOT)/flow/pcu_port/capture_delay.tcl
    set delays [delay_capture_outputs {u_eb_write.entry_data*} {u_eb_store.*} HB4xp67_ASAP7_75t_R 4]
    puts "$delays delay cells ahead of the buffer rows"
  }
  source $::env(BENXI_ROOT)/flow/pcu_port/hold_delay.tcl
  set delays [delay_hold_endpoints 5.0 150.0 {{HB1xp67_ASAP7_75t_R 20 55} {HB2xp67_ASAP7_75t_R 35 95}
    {HB3xp67_ASAP7_75t_R 50 140} {HB4xp67_ASAP7_75t_R 70 200}} 4]
  puts "$delays delay cells at hold endpoints"
}

# Repair hold
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 25} message]} {
  puts "hold repair stopped: $message"
}

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies 1
estimate_parasitics -placement

puts "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# Report the area of the new hold buffers against the standard-cell area
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
file mkdir $build/reports
set report [open $build/reports/hold_buffers_$mode.txt w]
puts $report [format "mode %s hold_buffers %d hold_area_um2 %.2f cell_area_um2 %.2f hold_share_pct %.2f" \
  $mode $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
close $report
puts [format "%d hold buffers, %.2f um2, %.2f%% of %.2f um2 of cells" $hold_count $hold_area \
  [expr {100.0 * $hold_area / $cell_area}] $cell_area]

save_stage $output
