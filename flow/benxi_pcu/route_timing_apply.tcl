# benxi_pcu timing repair on the reinforced routed database, applied

source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_corners $build/5_5_power.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints $::env(BENXI_SDC_FUNC)
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $build/reports/5_6_timing_before.spef
}
set_routing_layers -signal M2-$::env(BENXI_TOP_LAYER) -clock M4-$::env(BENXI_TOP_LAYER)

proc report_state {label} {
  puts $label
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}
report_state "before the repair"

# Rename the scan mux's inverted enable net, which shares its inverter's name
# A net and a cell of one name stop Yosys from reading the netlist.
set net [$block findNet scan_in4_enable_n]
if {$net ne "NULL"} {
  $net rename scan_in4_enable_low
}

# Record masters, places and connections before the edits
set masters {}
set places {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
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

global_route -start_incremental

# Split the clock wires of the flops still over the clock slew limit
# Each net's slow clock pins get a BUFx12 halfway between their driver and
# their centre.
set clock_buffer BUFx12_ASAP7_75t_L
proc halfway {iterms} {
  global dbu
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set x [expr {$x / double([llength $iterms])}]
  set y [expr {$y / double([llength $iterms])}]
  foreach iterm [[[lindex $iterms 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] dx dy
      set x [expr {($x + $dx) / 2.0}]
      set y [expr {($y + $dy) / 2.0}]
    }
  }
  return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
set slow {}
set list [open $build/reports/5_6_timing_clock_slew.txt]
foreach line [split [read $list] "\n"] {
  if {[llength $line] != 3} continue
  lassign $line pin net slew
  dict lappend slow $net [$block findITerm $pin]
}
close $list
set count 0
dict for {net iterms} $slow {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins [$iterm getName]]
  }
  set on_net [expr {[llength $pins] > 1 ? [list -net [get_nets $net]] : {}}]
  insert_buffer -buffer_cell $clock_buffer {*}$on_net -load_pins $pins -location [halfway $iterms] \
    -buffer_name timing_clock_slew_$count -net_name timing_clock_slew_${count}_net
  puts "timing_clock_slew_$count drives [llength $pins] clock pins of $net"
  incr count
}

# Delay the beat gate of intake 1 toward the mean core_clk arrival
# Routed again, its 55 beat registers came 50 to 62 ps before the mean
# arrival of the port registers at SS. BUFx12 stages go in ahead of the
# gate's clock pin until the mean of its flops is within 25 ps of the mean
# of every core_clk flop.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
proc gated_flops {iterm} {
  set flops {}
  foreach sink [[$iterm getNet] getITerms] {
    if {[$sink isOutputSignal]} continue
    set inst [$sink getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      set flops [concat $flops [gated_flops [$inst findITerm Y]]]
    } elseif {[regexp {^(SDF|DLL)} [[$inst getMaster] getName]]} {
      lappend flops [get_pins [$sink getName]]
    }
  }
  return $flops
}
set core_mean [mean_arrival [all_registers -clock core_clk -clock_pins]]
set gate [$block findInst u_intake1.u_beat_gate.u_icg]
set flops [gated_flops [$gate findITerm GCLK]]
lassign [$gate getLocation] x y
set stages 0
while {[mean_arrival $flops] < $core_mean - 25 && $stages < 4} {
  insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [[$gate findITerm CLK] getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name beat_gate_delay_$stages -net_name beat_gate_delay_$stages
  incr stages
}
puts [format "intake 1 beat flops at %.1f ps after %d stages, core_clk flops at %.1f ps" \
  [mean_arrival $flops] $stages $core_mean]

# Buffer the nets over the slew limit in either mode
# A driver over the limit gets a buffer beside it. Slow sinks on a net whose
# driver is within the limit get a buffer halfway between the driver and
# their centre, which splits the long wire that slows them.
proc slew_violators {} {
  set pins {}
  utl::teeStringBegin
  report_check_types -max_slew -violators
  foreach line [split [utl::teeStringEnd] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}
set slew_pins [slew_violators]
read_constraints $::env(BENXI_SDC_SHIFT)
set_propagated_clock [all_clocks]
set slew_pins [lsort -unique [concat $slew_pins [slew_violators]]]
set drivers {}
set sinks {}
foreach name $slew_pins {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  if {[get_property $pin direction] eq "output"} {
    dict set drivers [get_full_name $net] $pin
  } else {
    dict lappend sinks [get_full_name $net] $pin
  }
}
set count 0
dict for {net pin} $drivers {
  lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net [get_nets $net] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name timing_slew_driver_$count -net_name timing_slew_driver_${count}_net
  incr count
}
puts "$count slew drivers buffered at the driver"
set count 0
dict for {net pins} $sinks {
  if {[dict exists $drivers $net]} continue
  set x 0
  set y 0
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set x [expr {$x / double([llength $pins])}]
  set y [expr {$y / double([llength $pins])}]
  foreach iterm [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] dx dy
      set x [expr {($x + $dx) / 2.0}]
      set y [expr {($y + $dy) / 2.0}]
    }
  }
  set on_net [expr {[llength $pins] > 1 ? [list -net [get_nets $net]] : {}}]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R {*}$on_net -load_pins $pins \
    -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name timing_slew_sinks_$count -net_name timing_slew_sinks_${count}_net
  incr count
}
puts "$count nets of slow sinks buffered halfway"

# Read the partitions' output arcs early, as flat timing sees them
# The partition's Liberty view, from write_timing_model, gives its status
# outputs 193 ps from core_clk at FF and 1 fF, where the partition's own
# netlist and flat timing give 175 ps before derating; the cause inside the
# model writer was not found. The top's hold checks on the view passed 16
# status captures in u_config1 to u_config3 that flat timing failed by up to
# 8.1 ps (run benxi_pcu_route_fix). The hold repair therefore reads the
# partitions' delay arcs with an early derate of 0.85 in place of the
# constraints' 0.95, which brings 193 ps to 164 ps, under flat timing's
# 166 ps. Setup is not affected, since only early delays change. The
# constraints and sign-off keep the view as written.
proc partition_arcs_early {} {
  set_timing_derate -early -cell_delay 0.85 [get_cells {u_port0 u_port1 u_port2 u_port3}]
}

# Repair setup, then hold in both modes, then setup again
# The hold repair keeps 15 ps of setup slack, so that its buffers leave
# room for the routing of their own nets.
unset_dont_use [get_lib_cells HB*]
read_constraints $::env(BENXI_SDC_FUNC)
set_propagated_clock [all_clocks]
repair_timing -setup -setup_margin 5 -repair_tns 100
read_constraints $::env(BENXI_SDC_SHIFT)
set_propagated_clock [all_clocks]
partition_arcs_early
if {[catch {repair_timing -hold -hold_margin 8 -setup_margin 15 -max_buffer_percent 5} message]} {
  puts "shift hold repair stopped: $message"
}
read_constraints $::env(BENXI_SDC_FUNC)
set_propagated_clock [all_clocks]
partition_arcs_early
if {[catch {repair_timing -hold -hold_margin 8 -setup_margin 15 -max_buffer_percent 5} message]} {
  puts "func hold repair stopped: $message"
}
repair_timing -setup -setup_margin 5 -repair_tns 100
report_state "after the repair"

# Place only the new, resized and moved cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
      || [dict get $places $name] ne [$inst getLocation]} {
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

# Drop the wires of every net whose pins changed or moved
set changed {}
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]
      || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set nets $name $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[llength $changed] cells new, resized or moved; [dict size $nets] nets to route again"

# Route the changed nets globally, then every net in detail
# As in stage 5_4_fix, the detailed router converges only when it routes
# every net again on the kept guides.
global_connect
check_supplies 1
global_route -end_incremental -congestion_report_file $build/reports/congestion_5_6_timing.rpt
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $build/reports/5_6_timing_drc.rpt -droute_end_iter 12 -save_guide_updates -verbose 1

save_stage 5_6_timing.odb
