# benxi_pcu Vt swaps on the routed database, applied at SS and FF

set ::env(BENXI_CORNER) SS
source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_corners $build/5_6_timing.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(BENXI_SDC_FUNC)
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $build/reports/5_7_hold.spef
}

# Read the partitions' output arcs early, as the candidate session does
set_timing_derate -early -cell_delay 0.85 [get_cells {u_port0 u_port1 u_port2 u_port3}]

proc setup_slack {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}
proc hold_slack {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
# Count the pins over a slew or capacitance limit at either corner
# An RVT cell drives its net more slowly than its LVT twin, so a swap is
# also undone when it adds a pin to this count.
proc limit_count {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
set before [setup_slack]
set hold_before [hold_slack]
set limits_before [limit_count]
puts [format "setup before the swaps %.2f ps, hold %.2f ps, %d pins over a slew or capacitance limit" \
  $before $hold_before $limits_before]

# Swap RVT cells of the paths under 5 ps of setup to LVT
# The clean build of commit 5944fe5 left setup at SS negative after the
# second repair pass (flat timing -16.9 ps), and the hold swaps below keep
# setup only at its value before. An RVT cell and its LVT twin share
# footprint and pins, so no placement or routing follows. Each swap is kept
# only while hold stays at 2 ps or its value before, whichever is lower.
set hold_floor [expr {min($hold_before, 2.0)}]
set setup_kept 0
if {$before < 5.0} {
  set candidates {}
  foreach path [find_timing_paths -path_delay max -slack_max 5 -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set cell [get_cells -of_objects $pin]
      set name [[sta::sta_to_db_inst $cell] getName]
      set master [get_property $cell ref_name]
      if {[dict exists $candidates $name] || ![regexp {^(.*)_ASAP7_75t_R$} $master -> base]} continue
      if {![llength [get_lib_cells -quiet */${base}_ASAP7_75t_L]]} continue
      dict set candidates $name [list $master ${base}_ASAP7_75t_L]
    }
  }
  dict for {name masters} $candidates {
    if {[setup_slack] >= 5.0} break
    lassign $masters old new
    set cell [get_cells [[$block findInst $name] getName]]
    replace_cell $cell $new
    if {[hold_slack] < $hold_floor || [limit_count] > $limits_before} {
      replace_cell $cell $old
    } else {
      incr setup_kept
    }
  }
  puts [format "%d of %d RVT cells on setup paths swapped to LVT: setup %.2f ps, hold %.2f ps" \
    $setup_kept [dict size $candidates] [setup_slack] [hold_slack]]
}
set before [setup_slack]

# Keep each swap only while setup at SS stays above 5 ps or its value before
set floor [expr {min($before, 5.0)}]
set kept 0
set list [open $build/reports/5_7_hold_swaps.txt]
foreach line [split [read $list] "\n"] {
  if {[llength $line] != 2} continue
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 92 "no instance $name"
  }
  set old [[$inst getMaster] getName]
  set cell [get_cells [$inst getName]]
  replace_cell $cell $master
  if {[setup_slack] < $floor || [limit_count] > $limits_before} {
    replace_cell $cell $old
    puts "$name stays $old for setup or a limit"
  } else {
    puts "$name swapped to $master"
    incr kept
  }
}
close $list
puts [format "%d cells swapped to RVT, setup at SS %.2f ps" $kept [setup_slack]]

# Bring the SRAM clocks back to the tree stage's offset
# 5_4_fix moved each SRAM's BUFx24 clock buffer 10 um down for the static
# drop, and the routed SRAM clocks came 17.0 ps earlier at SS than the tree
# stage had put them (-113.8 against -96.8 ps, run benxi_pcu_route_fix),
# where the skew schedule wants every routed offset within 15 ps of the tree
# stage's at each corner. Each SRAM's clock branch ends in the same kinds of
# LVT buffer, so swapping one kind at a time to its RVT twin slows every
# branch alike and needs no routing. Swaps go on while they bring the mean
# SRAM offset closer to the tree stage's and setup keeps its floor.
source $::env(BENXI_ROOT)/flow/benxi_pcu/offset_report.tcl
set plan_file $build/reports/clock_offsets_4_cts_SS.txt
set file [open $plan_file]
set plan_text [read $file]
close $file
if {![regexp {offset srams clock core_clk sinks \d+ planned_ps \S+ measured_ps (\S+)} $plan_text -> tree_offset]} {
  utl::error FLW 98 "$plan_file gives no measured SRAM offset"
}
proc sram_offset {} {
  return [expr {[average_arrival [sram_clock_pins]] - [average_arrival [unscheduled_clock_pins core_clk]]}]
}
set offset [sram_offset]
puts [format "SRAM clock offset at SS %.1f ps, %.1f ps at the tree stage" $offset $tree_offset]
foreach kind {sram_clk_repeater sram_clk_feed sram_clk sram_clk_delay_0 sram_clk_delay_1} {
  if {$offset >= $tree_offset} break
  set swapped {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_$kind [$inst getName]] || ![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
    replace_cell [get_cells [$inst getName]] ${base}_ASAP7_75t_R
    lappend swapped [list $inst $master]
  }
  if {![llength $swapped]} continue
  set new_offset [sram_offset]
  if {abs($new_offset - $tree_offset) >= abs($offset - $tree_offset) || [setup_slack] < $floor
      || [limit_count] > $limits_before} {
    foreach pair $swapped {
      lassign $pair inst master
      replace_cell [get_cells [$inst getName]] $master
    }
    puts [format "%d %s buffers stay LVT: offset %.1f ps with them RVT, setup %.2f ps" \
      [llength $swapped] $kind $new_offset [setup_slack]]
    break
  }
  set offset $new_offset
  puts [format "%d %s buffers swapped to RVT: SRAM clock offset %.1f ps" [llength $swapped] $kind $offset]
}
puts [format "SRAM clock offset at SS %.1f ps against %.1f ps at the tree stage, setup %.2f ps, hold %.2f ps, %d pins over a limit" \
  $offset $tree_offset [setup_slack] [hold_slack] [limit_count]]
check_placement -verbose

save_stage 5_7_hold.odb
