# pcu_port repairs on the routed database
#
# Sign-off of run pcu_port_route_rebuild read hold misses of 5.1 ps (func)
# and 8.7 ps (shift) at FF and a slew of 392 ps against 320 ps on the receive
# reset synchronizer's net, none of which the Vt swaps of 5_3_eco can mend.
# This stage repairs slew, setup and hold on the extracted wires with
# buffers, sizing and delay cells, places only the new and resized cells,
# and routes every signal net again on its guides.

source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_corners $build/5_3_eco.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set_routing_layers -signal M2-$::env(BENXI_TOP_LAYER) -clock M4-$::env(BENXI_TOP_LAYER)

# Give the cut layers the platform's via resistances, which extraction reads
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8} {
  [$tech findLayer $layer] setResistance $ohms
}

# Extract the routed wires
file mkdir $build/reports
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/5_4_finish_before.spef

# Estimate every net from placement, then read the extracted wires over them
# The nets that the repairs below add or change are then timed from
# placement, where without estimates they would have no wire at all.
proc read_mode {mode} {
  read_constraints $::env(BENXI_SDC_[string toupper $mode])
  set_propagated_clock [all_clocks]
}
read_mode func
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $build/reports/5_4_finish_before.spef
}

proc report_modes {label} {
  foreach mode {shift func} {
    read_mode $mode
    puts [format "%s: %s setup %.2f ps, hold %.2f ps, slew %d, capacitance %d" $label $mode \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  }
}
report_modes "before the repair"

# Record the connections and masters before the edits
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
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Repair slew and capacitance in both modes, with a margin for sign-off's extraction
foreach mode {shift func} {
  read_mode $mode
  repair_design -slew_margin 5 -cap_margin 5
}

# Repair setup in the functional mode, with a margin for the new routes
# On the repaired RTL the Vt swaps of 5_3_eco left -9.9 ps at SS on the
# crossing paths from the buffer rows to the read pointers, through an
# AND4x1 that drove 20 fF of wire in the rows' crowded region.
read_mode func
repair_timing -setup -setup_margin 5 -repair_tns 100

# Delay the hold endpoints, then repair what is left, in both modes
# The margin of 8 ps covers the wire of each new net, timed from placement,
# and the few ps by which sign-off's extraction read hold worse than the
# flow's. Setup keeps 20 ps at SS on every path that gets a delay cell.
unset_dont_use [get_lib_cells HB*]
source $::env(BENXI_ROOT)/flow/pcu_port/hold_delay.tcl
foreach mode {shift func} {
  read_mode $mode
  set delays [delay_hold_endpoints 8.0 20.0 {{HB1xp67_ASAP7_75t_R 20 55} {HB2xp67_ASAP7_75t_R 35 95}
    {HB3xp67_ASAP7_75t_R 50 140} {HB4xp67_ASAP7_75t_R 70 200}} 3]
  puts "$mode: $delays delay cells at hold endpoints"
  if {[catch {repair_timing -hold -hold_margin 8 -setup_margin 10 -max_buffer_percent 1} message]} {
    puts "$mode hold repair stopped: $message"
  }
}
report_modes "after the repair"

# Place only the new and resized cells, with every other cell locked
set locked {}
set added 0
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
    continue
  }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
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
puts "$added cells added, [llength $resized] resized"

# New global routes for the nets whose pins changed, and every net on a resized cell
set changed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $connections [$net getName]] && [dict get $connections [$net getName]] eq [net_pins $net]} continue
  dict set changed [$net getName] $net
}
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $changed] nets with new global routes"
global_connect
check_supplies 1
global_route -end_incremental -congestion_report_file $build/reports/congestion_5_4_finish.rpt

# Route every signal net again in detail on its guides
# With only the 367 changed nets unrouted and the other wires kept, the
# router took the whole block again on top of the kept wires (552,923
# markers at 30% of its first pass, on the database of run
# pcu_port_route_rebuild); the top's stage 5_9_eco met the same.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route -output_drc $build/reports/5_4_finish_drc.rpt -droute_end_iter 10 -save_guide_updates -verbose 1

save_stage 5_4_finish.odb
