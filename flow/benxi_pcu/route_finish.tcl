# benxi_pcu last repairs on the routed database, after the Vt swaps
#
# Two misses of sign-off on the clean build of commit f43f5b2 came from
# changes that the earlier stages time on other wires than their result:
#
# - electrical: 5_6_timing buffers the nets over the slew limit on the
#   wires of its own extraction and then routes every net again, and one
#   net came out of that route longer than it was timed, an AO221x1 driving
#   1.04 times the 320 ps limit into a BUFx6f at SS. Each driver of a net
#   over a slew or capacitance limit, in either mode, gets the next larger
#   drive of its own cell and Vt flavor.
# - clocks: u_intake2.tready_q, which drives its stream's ready output
#   through logic, arrived 57.5 ps after the mean core_clk arrival at SS,
#   where port registers may lie 50 ps from it. 5_4_fix moves late port
#   registers up their branch, but finds them through buffers and inverters
#   only. Here a port register is any core_clk flop in the fan-in of a top
#   output or the fan-out of a top input with a budget, through
#   combinational cells, and
#   one more than 45 ps after the mean moves to the buffer of its branch
#   with the smallest move that brings it within 40 ps.
#
# Each change is kept only while setup and hold keep their values before, or
# 5 ps and 2 ps. Only the changed cells are placed again, the nets whose
# pins changed or moved get new global routes, and every signal net is
# routed again in detail on its guides. With nothing to change, the
# database passes through unchanged.

source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_corners $build/5_7_hold.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(BENXI_SDC_FUNC)
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $build/reports/5_7_hold.spef
}
set_timing_derate -early -cell_delay 0.85 [get_cells {u_port0 u_port1 u_port2 u_port3}]
set_routing_layers -signal M2-$::env(BENXI_TOP_LAYER) -clock M4-$::env(BENXI_TOP_LAYER)

proc setup_slack {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}
proc hold_slack {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# Give the driver pins of the nets over a slew or capacitance limit
proc limit_drivers {} {
  set drivers {}
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::teeStringEnd]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name $driver] $driver
    }
  }
  return $drivers
}
set drivers [limit_drivers]
read_constraints $::env(BENXI_SDC_SHIFT)
set_propagated_clock [all_clocks]
set drivers [dict merge $drivers [limit_drivers]]
read_constraints $::env(BENXI_SDC_FUNC)
set_propagated_clock [all_clocks]
puts "[dict size $drivers] drivers of nets over a slew or capacitance limit"

# Find the core_clk port registers through combinational cells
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
set mean [mean_clock_arrival core_clk SS]
set late {}
dict for {name found} $port_cells {
  set pin [get_pins -quiet $name/CLK]
  if {$pin eq "" || "core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
  if {[get_property $pin arrival_max_rise] - $mean > 45} {
    lappend late $pin
  }
}
puts [format "%d flops on port paths; mean core_clk arrival at SS %.1f ps; %d more than 45 ps after it" \
  [dict size $port_cells] $mean [llength $late]]
if {![dict size $drivers] && ![llength $late]} {
  save_stage 5_8_finish.odb
  exit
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
  return [lsort $names]
}
set connections {}
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}
global_route -start_incremental
set setup_floor [expr {min([setup_slack], 5.0)}]
set hold_floor [expr {min([hold_slack], 2.0)}]

# Move each late port register to the nearest buffer of its branch that
# brings it within 40 ps of the mean
proc clock_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}
foreach pin $late {
  set arrival [get_property $pin arrival_max_rise]
  set clock [sta::sta_to_db_pin $pin]
  set old_net [$clock getNet]
  set driver [clock_driver $clock]
  set target ""
  while {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set upstream [clock_driver $input]
    if {$upstream eq ""} break
    if {[get_property [get_pins [$upstream getName]] arrival_max_rise] + ($arrival - [get_property [get_pins [$driver getName]] arrival_max_rise]) - $mean <= 40} {
      set target $upstream
      break
    }
    set driver $upstream
  }
  if {$target eq ""} {
    puts [format "%s stays at %.1f ps: no buffer on its branch brings it within 40 ps" [get_full_name $pin] $arrival]
    continue
  }
  $clock disconnect
  $clock connect [$target getNet]
  set moved [get_property $pin arrival_max_rise]
  if {[setup_slack] < $setup_floor || [hold_slack] < $hold_floor} {
    $clock disconnect
    $clock connect $old_net
    puts [format "%s stays at %.1f ps for timing (%.1f ps when moved)" [get_full_name $pin] $arrival $moved]
  } else {
    puts [format "%s moved from %.1f ps to the branch of %s, %.1f ps" [get_full_name $pin] $arrival \
      [[$target getInst] getName] $moved]
  }
}

# Give each driver the next larger drive of its cell and flavor
set resized 0
dict for {name pin} $drivers {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_([LR])$} $master -> base drive suffix vt]} {
    puts "$name: $master has no larger drive here"
    continue
  }
  set larger ""
  set larger_drive 1e9
  foreach lib_cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
    set candidate [get_property $lib_cell name]
    if {![regexp "^${base}x(\\d+)f?_ASAP7_75t_$vt\$" $candidate -> other]} continue
    if {[get_property $lib_cell dont_use] || $other <= $drive || $other >= $larger_drive} continue
    set larger $candidate
    set larger_drive $other
  }
  if {$larger eq ""} {
    puts "$name: $master has no larger drive here"
    continue
  }
  replace_cell $cell $larger
  if {[setup_slack] < $setup_floor || [hold_slack] < $hold_floor} {
    replace_cell $cell $master
    puts "$name stays $master for timing"
  } else {
    puts "$name resized from $master to $larger"
    incr resized
  }
}
puts [format "%d drivers resized; setup %.2f ps, hold %.2f ps" $resized [setup_slack] [hold_slack]]

# Place only the resized cells, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} continue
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

# Route again the nets of the resized or moved cells
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict get $masters $name] eq [[$inst getMaster] getName] && [dict get $places $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $connections [$net getName]] || [dict get $connections [$net getName]] ne [net_pins $net]} {
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $nets] nets to route again"
global_connect
check_supplies 1
# Route every signal net again in detail on its guides
# Routing only the changed nets, with the other wires kept, went from 3,714
# to 2,874 markers in two passes of 7 minutes each on the clean build of
# commit 945afff, as it stalled in 5_4_fix before; with every signal wire
# dropped and the guides kept, the router converges as the earlier stages do.
global_route -end_incremental -congestion_report_file $build/reports/congestion_5_8_finish.rpt
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $build/reports/5_8_finish_drc.rpt -droute_end_iter 12 -save_guide_updates -verbose 1

save_stage 5_8_finish.odb
