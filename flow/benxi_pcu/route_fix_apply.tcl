# benxi_pcu repair on the routed database, applied

source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_corners $build/5_3_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints $::env(BENXI_SDC_FUNC)
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $build/reports/5_4_fix_before.spef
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

# Buffer the rx tail register's clock at the register
# rx_clk3 otherwise meets the register with no buffer between.
set clock_buffer BUFx12_ASAP7_75t_L
set tail [$block findInst scan_rx_tail]
if {[[[$tail findITerm CLK] getNet] getName] eq "rx_clk3"} {
  lassign [$tail getLocation] x y
  insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins scan_rx_tail/CLK] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.27}]] \
    -buffer_name rx_clk3_tail_buffer -net_name rx_clk3_tail
}

# Hang the rx scan registers at the partitions' rx flops
# The tree left the rx head register at 132 ps and the tail at 57 ps at SS,
# against 287 to 315 ps for the partitions' own rx flops, which set the skew
# across both levels on rx_clk0 and rx_clk3. Each register and the head's
# lockup latch get BUFx12 stages ahead of the clock pin until they are
# within half a stage of 300 ps.
proc hang_at {name target} {
  global block dbu
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set stages 0
  while {$stages < 16} {
    set pin [get_pins $name/CLK]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $target - 12} break
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${name}_clock_delay_$stages -net_name ${name}_clock_delay_$stages
    incr stages
  }
  puts [format "%s clocked at %.1f ps after %d stages" $name [get_property [get_pins $name/CLK] arrival_max_rise] $stages]
}
foreach name {scan_rx_head scan_lockup_rx_head scan_rx_tail} {
  hang_at $name 300
}

# Buffer the clock sinks over the slew limit beside them
# Their slew comes from long routed wires behind ICGs and leaf buffers. One
# buffer at the centre of each net's slow sinks drives them.
set slow {}
set list [open $build/reports/5_4_fix_clock_slew.txt]
foreach line [split [read $list] "\n"] {
  if {[llength $line] != 3} continue
  lassign $line pin net slew
  set iterm [$block findITerm $pin]
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK" || [[$iterm getNet] getName] ne $net} continue
  dict lappend slow $net $iterm
}
close $list
set count 0
dict for {net iterms} $slow {
  set x 0
  set y 0
  set names {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
    lappend names [$iterm getName]
  }
  set x [expr {$x / double([llength $iterms]) / $dbu}]
  set y [expr {$y / double([llength $iterms]) / $dbu}]
  set pins {}
  foreach name $names {
    lappend pins [get_pins $name]
  }
  set on_net [expr {[llength $names] > 1 ? [list -net [get_nets $net]] : {}}]
  insert_buffer -buffer_cell $clock_buffer {*}$on_net -load_pins $pins \
    -location [list $x $y] -buffer_name clock_slew_$count -net_name clock_slew_${count}_net
  puts "clock_slew_$count drives [llength $names] sinks of $net"
  incr count
}

# Move each late port register up its clock branch
# On run benxi_pcu_route_grid, u_intake2.tready_q stood 62 ps after the mean
# core_clk arrival at SS, at the end of two leaf delay buffers. The port
# budgets count from the mean arrival at all of the clock's registers, as
# the constraints' mean_clock_arrival gives it, and a port register may lie
# at most 50 ps from it. A core_clk port register more than 40 ps after
# that mean is moved to the buffer of its branch nearest to the mean; any
# other register keeps its clock net.
proc clock_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}
# A port register is a core_clk flop in the fan-in of a top output or the
# fan-out of a top input with a budget, through combinational cells, as
# sign-off's clocks check takes it. A walk through buffers and inverters
# alone missed u_intake2.tready_q, which reaches its ready output through
# logic (clean build of commit f43f5b2).
proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}
proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] ne "BLOCK" && ![regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]]}]
}
set port_cells {}
set seen {}
set nets {}
# Ports without a budget stand aside: the clocks, the asynchronous resets,
# scan_en and test_mode, whose cones reach nearly every flop.
set aside [concat scan_en test_mode [split $::env(BENXI_ASYNC_PORTS)]]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend aside [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in $aside} continue
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    lappend nets [list [$bterm getIoType] $net]
  }
}
while {[llength $nets]} {
  lassign [lindex $nets 0] direction net
  set nets [lrange $nets 1 end]
  if {[dict exists $seen $direction,[$net getName]]} continue
  dict set seen $direction,[$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "INPUT" && [$iterm isInputSignal]} {
      if {[is_flop $inst]} {
        dict set port_cells [$inst getName] 1
      } elseif {[is_logic $inst]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend nets [list INPUT [$other getNet]]
          }
        }
      }
    } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
      if {[is_flop $inst]} {
        dict set port_cells [$inst getName] 1
      } elseif {[is_logic $inst]} {
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
            lappend nets [list OUTPUT [$other getNet]]
          }
        }
      }
    }
  }
}
set port_registers {}
dict for {name found} $port_cells {
  set pin [get_pins -quiet $name/CLK]
  if {$pin ne "" && "core_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend port_registers $pin
  }
}
if {![llength $port_registers]} {
  utl::error FLW 92 "no core_clk port registers found"
}
set port_mean [mean_clock_arrival core_clk SS]
puts [format "%d core_clk port registers; mean core_clk arrival at SS %.1f ps" [llength $port_registers] $port_mean]
foreach pin $port_registers {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival - $port_mean <= 40} continue
  set clock [sta::sta_to_db_pin $pin]
  set best ""
  set best_gap 1e9
  set driver [clock_driver $clock]
  while {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set gap [expr {abs([get_property [get_pins [$driver getName]] arrival_max_rise] - $port_mean)}]
    if {$gap < $best_gap} {
      set best $driver
      set best_gap $gap
    }
    set driver [clock_driver [[$driver getInst] findITerm A]]
  }
  if {$best eq "" || $best_gap >= $arrival - $port_mean} {
    puts [format "%s stays at %.1f ps: no earlier buffer on its branch" [get_full_name $pin] $arrival]
    continue
  }
  $clock disconnect
  $clock connect [$best getNet]
  puts [format "%s moved from %.1f ps to the branch of %s, %.1f ps off the mean" \
    [get_full_name $pin] $arrival [[$best getInst] getName] $best_gap]
}

# Move each SRAM's clock buffer 10 um below the macro's top edge
# The BUFx24 stood in the top rows of the channel beside the macro's clock
# pin, where one M5 strap and a two-cut V5 feed the rails, and its current
# set the worst static drop of the level once the macros had their M8 straps.
# The core's M7 straps end 7 um under the edge, and below them the rails are
# fed from every strap.
foreach inst [$block getInsts] {
  if {![string match *_sram_clk [$inst getName]]} continue
  set sram ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      set sram [$iterm getInst]
    }
  }
  if {$sram eq ""} {
    utl::error FLW 91 "[$inst getName] drives no SRAM"
  }
  lassign [$inst getLocation] x y
  set lowest [expr {[[$sram getBBox] yMax] - 10 * $dbu}]
  if {$y > $lowest} {
    $inst setLocation $x $lowest
    puts [format "%s moved down %.2f um" [$inst getName] [expr {($y - $lowest) / double($dbu)}]]
  }
}

# Take delay stages out of the late partition pins' chains
# The routed chains to u_port0 and u_port3 ran 31 and 26 ps later at SS
# than those to u_port1 and u_port2, which the tree stage had matched
# within 8 ps. The half-cycle scan path from u_port0's lockup latch into
# u_port1 missed setup by 6 ps on that difference. A pin more than half a
# stage behind the earliest loses the stage at the head of its chain, beside
# the port, whose input net then drives the next stage.
proc rise_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pcu_port"} {
    lappend partition_pins [$inst findITerm core_clk]
  }
}
set earliest 1e9
foreach pin $partition_pins {
  set earliest [expr {min($earliest, [rise_arrival $pin])}]
}
foreach pin $partition_pins {
  set name [[$pin getInst] getName]
  set removed 0
  while {1} {
    set head ""
    for {set index 0} {[$block findInst ${name}_core_clk_delay_$index] ne "NULL"} {incr index} {
      set head [$block findInst ${name}_core_clk_delay_$index]
    }
    if {$head eq ""} break
    set input [$head findITerm A]
    set output [$head findITerm Y]
    set stage [expr {[rise_arrival $output] - [rise_arrival $input]}]
    if {[rise_arrival $pin] - $earliest < $stage / 2} break
    set input_net [$input getNet]
    set output_net [$output getNet]
    foreach load [$output_net getITerms] {
      if {$load ne $output} {
        $load disconnect
        $load connect $input_net
      }
    }
    odb::dbInst_destroy $head
    odb::dbNet_destroy $output_net
    incr removed
  }
  puts [format "%s/core_clk at %.1f ps, %.1f ps after the earliest pin, %d stages removed" \
    $name [rise_arrival $pin] [expr {[rise_arrival $pin] - $earliest}] $removed]
}

# Restore the functional scan_in[4] at the first partition in functional mode
# The rx head register and its lockup latch feed u_port0/scan_in[4] in
# shift mode. In functional mode the pin takes scan_in[4] itself, as in
# the RTL, through an AO22 on scan_en.
set port_pin [[$block findInst u_port0] findITerm "scan_in\[4\]"]
set head [$block findInst scan_rx_head]
set shift_net [$port_pin getNet]
set input_net [[$head findITerm SI] getNet]
set enable_net [[$head findITerm SE] getNet]
lassign [$head getLocation] x y
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] scan_in4_enable_n]
set select [odb::dbInst_create $block [[ord::get_db] findMaster AO22x1_ASAP7_75t_R] scan_in4_select]
set enable_n [odb::dbNet_create $block scan_in4_enable_n]
set selected [odb::dbNet_create $block scan_in4_selected]
[$inverter findITerm A] connect $enable_net
[$inverter findITerm Y] connect $enable_n
[$select findITerm A1] connect $enable_net
[$select findITerm A2] connect $shift_net
[$select findITerm B1] connect $enable_n
[$select findITerm B2] connect $input_net
[$select findITerm Y] connect $selected
$port_pin disconnect
$port_pin connect $selected
foreach cell [list $inverter $select] {
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
global_connect

# Buffer the nets over the slew limit in either mode
# repair_design estimates wires itself and sees none here (EST-0027), so
# these nets are read from the extracted wires. A driver over the limit gets
# a buffer beside it, which then drives the long wire. Sinks over the limit
# on a net whose driver is within it get a buffer at their centre. Under
# the functional case analysis scan_en is a constant, so the clock gates'
# SE pins show only under the shift constraints.
proc slew_violators {} {
  global block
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
  set inst [[sta::sta_to_db_pin $pin] getInst]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net [get_nets $net] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name slew_driver_$count -net_name slew_driver_${count}_net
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
  set x [expr {$x / double([llength $pins]) / $dbu}]
  set y [expr {$y / double([llength $pins]) / $dbu}]
  set on_net [expr {[llength $pins] > 1 ? [list -net [get_nets $net]] : {}}]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R {*}$on_net -load_pins $pins -location [list $x $y] \
    -buffer_name slew_sinks_$count -net_name slew_sinks_${count}_net
  incr count
}
puts "$count nets of slow sinks buffered at the sinks"

# Repair hold on the extracted wires in both modes, then setup
# The new nets carry no parasitics until they are routed, and the detailed
# router then routes every net again on the same guides, which can move
# hold by a few ps. A margin of 10 ps took 1,147 buffers, most of them on
# endpoints that already met hold, so 8 ps is kept.
unset_dont_use [get_lib_cells HB*]
if {[catch {repair_timing -hold -hold_margin 8 -max_buffer_percent 5} message]} {
  puts "shift hold repair stopped: $message"
}
read_constraints $::env(BENXI_SDC_FUNC)
set_propagated_clock [all_clocks]
if {[catch {repair_timing -hold -hold_margin 8 -max_buffer_percent 5} message]} {
  puts "func hold repair stopped: $message"
}
repair_timing -setup -repair_tns 100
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
# Routing only the changed nets in detail, with the other wires kept, stalled
# at 2,900 markers after three passes. With every signal wire dropped and
# the guides kept, the detailed router follows the routes of the full run
# and converges as that run did.
global_connect
check_supplies 1
global_route -end_incremental -congestion_report_file $build/reports/congestion_5_4_fix.rpt
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $build/reports/5_4_fix_drc.rpt -droute_end_iter 12 -save_guide_updates -verbose 1

save_stage 5_4_fix.odb
