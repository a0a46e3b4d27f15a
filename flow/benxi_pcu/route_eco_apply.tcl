# benxi_pcu last repairs on the routed database, applied at SS and FF

source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_corners $build/5_8_finish.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
set_routing_layers -signal M2-$::env(BENXI_TOP_LAYER) -clock M4-$::env(BENXI_TOP_LAYER)

# Read a mode's constraints with the extracted wires at both corners
# The partitions' output arcs are read early, as in the repair of stage
# 5_6_timing (route_timing_apply.tcl gives the reason).
proc read_mode {mode} {
  global build
  read_constraints $::env(BENXI_SDC_[string toupper $mode])
  set_propagated_clock [all_clocks]
  set_timing_derate -early -cell_delay 0.85 [get_cells {u_port0 u_port1 u_port2 u_port3}]
}
# Estimate every net from placement first, then read the extracted wires
# over those estimates: the nets that the repair below changes or adds are
# then estimated again from placement, where without estimates they were
# timed with no wire at all (the cause of the misses in the header of
# route_eco.tcl).
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $build/reports/5_9_eco_before.spef
}
proc report_modes {label} {
  foreach mode {shift func} {
    read_mode $mode
    puts [format "%s: %s setup %.2f ps, hold %.2f ps" $label $mode \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  }
}
report_modes "before the repair"

# Record the connections before the edits
proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [$iterm getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}
set connections {}
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]

# Split the clock nets whose register pins are over the slew limit at TT
# The slow pins of each net are grouped by place, each group within 10 um
# of its first pin, and each group gets a BUFx12 at its centre, fed from
# the net.
set clock_buffer BUFx12_ASAP7_75t_L
set slow {}
set list [open $build/reports/5_9_eco_clock_slew.txt]
foreach line [split [read $list] "\n"] {
  if {[llength $line] != 3} continue
  lassign $line pin net slew
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [[$iterm getNet] getName] ne $net} {
    utl::error FLW 100 "$pin is no longer on $net"
  }
  dict lappend slow $net $iterm
}
close $list
set count 0
dict for {net iterms} $slow {
  set groups {}
  foreach iterm [lsort -command {apply {{a b} {expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $iterms] {
    lassign [[$iterm getInst] getLocation] x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] gx gy members
      if {abs($x - $gx) + abs($y - $gy) <= 10 * $dbu} {
        lset groups $i 2 [concat $members [list $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  foreach group $groups {
    set members [lindex $group 2]
    set x 0
    set y 0
    set pins {}
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
      lappend pins [get_pins [$iterm getName]]
    }
    set x [expr {$x / double([llength $members]) / $dbu}]
    set y [expr {$y / double([llength $members]) / $dbu}]
    set on_net [expr {[llength $pins] > 1 ? [list -net [get_nets $net]] : {}}]
    insert_buffer -buffer_cell $clock_buffer {*}$on_net -load_pins $pins \
      -location [list $x $y] -buffer_name eco_clock_slew_$count -net_name eco_clock_slew_${count}_net
    puts "eco_clock_slew_$count drives [llength $members] clock pins of $net"
    incr count
  }
}

# Move the lockup latches still more than 40 ps from their clock's mean
# On the build of the repaired RTL the four core_clk latches at the west
# edge hung on a clock buffer for slew fed over about 97 um, and sign-off
# read 52.9 ps of port skew at SS against 50 ps.
read_mode func
source $::env(BENXI_ROOT)/flow/common/lockup_clock.tcl
source $::env(BENXI_ROOT)/flow/benxi_pcu/lockup_rehang.tcl
rehang_lockup_clocks scan_lockup_* 40.0 60.0

# Bring the core reset synchronizer's clock back to the tree stage's offset
# Its clock branch is its own (offsets.tcl), while the repairs after routing
# move the other core_clk arrivals. On the build of the repaired RTL it came
# 19.5 ps earlier at SS than the tree stage had put it, where the skew
# schedule allows 15 ps. Its LVT buffers go to RVT one at a time, and a
# buffer goes in ahead of its repeater while it is still 10 ps early.
source $::env(BENXI_ROOT)/flow/benxi_pcu/offset_report.tcl
set plan_file $build/reports/clock_offsets_4_cts_SS.txt
set file [open $plan_file]
set plan_text [read $file]
close $file
if {![regexp {offset reset_sync clock core_clk sinks \d+ planned_ps \S+ measured_ps (\S+)} $plan_text -> reset_tree]} {
  utl::error FLW 101 "$plan_file gives no measured reset synchronizer offset"
}
proc reset_offset {} {
  return [expr {[average_arrival [reset_offset_pins]] - [average_arrival [unscheduled_clock_pins core_clk]]}]
}
proc limit_count {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
set reset_now [reset_offset]
set setup_floor [expr {min([sta::time_sta_ui [sta::worst_slack_cmd max]], 5.0)}]
set limits_before [limit_count]
puts [format "reset synchronizer offset at SS %.1f ps, %.1f ps at the tree stage" $reset_now $reset_tree]
foreach kind {clk_repeater clk_feed clk_delay_0 clk_delay_1 clk_delay_2} {
  if {$reset_now >= $reset_tree - 5.0} break
  set inst [$block findInst core_reset_sync_$kind]
  if {$inst eq "NULL"} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
  replace_cell [get_cells [$inst getName]] ${base}_ASAP7_75t_R
  set offset [reset_offset]
  if {abs($offset - $reset_tree) >= abs($reset_now - $reset_tree)
      || [sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_floor || [limit_count] > $limits_before} {
    replace_cell [get_cells [$inst getName]] $master
    puts [format "core_reset_sync_%s stays LVT: offset %.1f ps with it RVT" $kind $offset]
    break
  }
  set reset_now $offset
  puts [format "core_reset_sync_%s swapped to RVT: offset %.1f ps" $kind $reset_now]
}
set repeater [$block findInst core_reset_sync_clk_repeater]
set trims 0
while {$repeater ne "NULL" && $reset_now < $reset_tree - 10.0 && $trims < 3} {
  lassign [$repeater getLocation] x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins core_reset_sync_clk_repeater/A] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 0.27 * (1 + $trims)}]] \
    -buffer_name core_reset_sync_clk_trim_$trims -net_name core_reset_sync_clk_trim_${trims}_net
  foreach net [list [[[$block findInst core_reset_sync_clk_trim_$trims] findITerm A] getNet] \
                   [[[$block findInst core_reset_sync_clk_trim_$trims] findITerm Y] getNet]] {
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
  set reset_now [reset_offset]
  puts [format "core_reset_sync_clk_trim_%d added: offset %.1f ps" $trims $reset_now]
  incr trims
}
puts [format "reset synchronizer offset at SS %.1f ps against %.1f ps at the tree stage, setup %.2f ps" \
  $reset_now $reset_tree [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Repair hold in both modes
# The margin of 5 ps covers the wire of each buffer's new net, which the
# repair times without parasitics, and the setup margin of 10 ps keeps the
# buffers off paths near their limit at SS.
unset_dont_use [get_lib_cells HB*]
foreach mode {shift func} {
  read_mode $mode
  if {[catch {repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 1} message]} {
    puts "$mode hold repair stopped: $message"
  }
}
report_modes "after the repair"

# Place only the new cells, with every other cell locked
set locked {}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "$added hold buffers placed"

# Draw the SRAMs' topmost M6 straps into the channels between them
source $::env(BENXI_ROOT)/flow/benxi_pcu/channel_m6.tcl
channel_m6_straps

# New global routes for the nets whose pins changed
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $connections [$net getName]] && [dict get $connections [$net getName]] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr nets
}
puts "$nets nets with new global routes"
global_connect
check_supplies 1
global_route -end_incremental -congestion_report_file $build/reports/congestion_5_9_eco.rpt

# Route every signal net again in detail on its guides
# With only the 56 changed nets unrouted and the other wires kept, the
# router's first pass on the build of the repaired RTL stood at 2,558
# markers after 9 minutes, as it had in 5_4_fix before (constraints guide,
# Repair after routing); with every signal wire dropped and the guides kept
# it converges as the earlier stages do.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $build/reports/5_9_eco_drc.rpt -droute_end_iter 20 -save_guide_updates -verbose 1

save_stage 5_9_eco.odb
