# Floorplan and scan check

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
puts "checking $level in $database"

# Targets of each level
set targets {
  pcu_port  {utilization 58.0 top_layer M5 macros {}}
  benxi_pcu {utilization 52.0 top_layer M7 macros {pcu_port fakeregfile_128x64 fakeram_256x64}}
}
set target [dict get $targets $level]

read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "pass $message"
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Check utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set basis [odb::dbDoubleProperty_find $block floorplan_cell_area]
if {$basis eq "NULL"} {
  fail "utilization: the database does not record the floorplan's cell area"
} else {
  set utilization [expr {100.0 * [$basis getValue] / $core_area}]
  if {abs($utilization - [dict get $target utilization]) > 0.5} {
    fail [format "utilization: %.1f%% at the floorplan, target %.1f%%" $utilization [dict get $target utilization]]
  } else {
    pass [format "utilization: %.1f%% at the floorplan" $utilization]
  }
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "note: %.1f%% of the core is filled after placement, taps and repair included" \
  [expr {100.0 * $placed_area / $core_area}]]

# Check macros and keep-outs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master ni [dict get $target macros]} {
    fail "macro $name: $master is not a macro of this level"
    continue
  }
  set allowed [expr {$master eq "pcu_port" ? {R0} : {R0 MY}}]
  if {[$inst getOrient] ni $allowed} {
    fail "macro $name: placed [$inst getOrient], allowed $allowed"
  }
  set keepout [expr {round(($master eq "pcu_port" ? 1.0 : 2.0) * $dbu)}]
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $keepout}]
  set bottom [expr {[$box yMin] - $keepout}]
  set right [expr {[$box xMax] + $keepout}]
  set top [expr {[$box yMax] + $keepout}]
  set intruders 0
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set cell [$other getBBox]
    if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
      incr intruders
    }
  }
  if {$intruders} {
    fail "keep-out: $intruders cells within the keep-out of $name"
  }
}
if {![llength [dict get $target macros]]} {
  puts "note: this level has no macros, keep-outs or channels"
} elseif {![llength $macros]} {
  fail "macros: none placed"
} else {
  pass "macros: [llength $macros] macros in allowed orientations, keep-outs clear"
}

# Check channel widths
set partitions {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "pcu_port"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap item [lsort -integer -index 0 $partitions] {lindex $item 1}]
for {set index 1} {$index < [llength $partitions]} {incr index} {
  set west [[lindex $partitions [expr {$index - 1}]] getBBox]
  set east [[lindex $partitions $index] getBBox]
  set gap [um [expr {[$east xMin] - [$west xMax]}]]
  if {$gap <= 0 || $gap > 10.0 || [$east yMin] != [$west yMin]} {
    fail [format "channel %d: %.2f um, or the partitions are not in one row" $index $gap]
  } else {
    pass [format "channel %d: %.2f um" $index $gap]
  }
}

# Find the edge of a pin
set die [$block getDieArea]
proc side {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc centre {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Check pin sides
if {$level eq "pcu_port"} {
  set sides {
    {phy_* rx_clk rx_rst_n} south
    {xq_* fail_* status_* config_* flag_* core_clk core_rst_n} north
    {scan_en scan_in*} west
    {scan_out*} east
  }
} else {
  set sides {
    {phy_* rx_clk* rx_rst_n*} south
    {axis* flag_* core_clk cfg_clk core_rst_n} north
    {axil_* cfg_rst_n scan_*} west
    {{scan_out\[4\]}} east
  }
}
set wrong 0
set highest_layer [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} {
    fail "pin $name is not placed"
    continue
  }
  set expected ""
  foreach {patterns edge} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  if {$expected eq ""} {
    fail "pin $name has no assigned side"
  } elseif {[side $bterm] ne $expected} {
    fail "pin $name is on the [side $bterm] edge, not $expected"
    incr wrong
  }
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > $highest_layer} {
    fail "pin $name is on [$layer getName], above [dict get $target top_layer]"
  }
}
if {!$wrong} {
  pass "pin sides"
}

# Check clock pin positions
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_pins [expr {$level eq "pcu_port" ? {rx_clk core_clk} : {core_clk cfg_clk}}]
foreach name $clock_pins {
  set offset [um [expr {abs([centre [$block findBTerm $name]] - $middle)}]]
  if {$offset > 5.0} {
    fail [format "pin %s is %.1f um from the middle of its edge" $name $offset]
  }
}

# Check PHY lane order
if {$level eq "pcu_port"} {
  set previous -1
  for {set lane 0} {$lane < 4} {incr lane} {
    set xs {}
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend xs [centre [$block findBTerm "phy_data\[[expr {32 * $lane + $bit}]\]"]]
    }
    for {set bit 0} {$bit < 4} {incr bit} {
      lappend xs [centre [$block findBTerm "phy_ctrl\[[expr {4 * $lane + $bit}]\]"]]
    }
    set xs [lsort -integer $xs]
    if {[lindex $xs 0] <= $previous} {
      fail "PHY lane $lane is not east of lane [expr {$lane - 1}]"
    }
    set previous [lindex $xs end]
  }
}

# Check the routing layer
set flow_layer [expr {[info exists ::env(CHECK_TOP_LAYER)] ? $::env(CHECK_TOP_LAYER) : ""}]
if {$flow_layer ne [dict get $target top_layer]} {
  fail "routing: the flow routes to '$flow_layer', the target is [dict get $target top_layer]"
} else {
  pass "routing: signals up to $flow_layer"
}

# Check scan flops
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC)} $master]} {
    incr plain
  } elseif {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  }
}
if {$plain} {
  fail "scan: $plain flops are not scan flops"
} else {
  pass "scan: all [dict size $scan_flops] flops are SDFH"
}

# Trace the scan chains
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set chains [expr {$level eq "pcu_port" ? 5 : 6}]
set stitched 1
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops 0
  set partitions_passed 0
  set ends_in_latch 0
  set cells_seen 0
  set reached ""
  for {set step 0} {$step < 200000} {incr step} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"} {
      set reached scan_in
      break
    }
    set source [driver $net]
    if {$source eq ""} {
      set reached "an undriven net [$net getName]"
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      incr cells_seen
      if {$cells_seen == 1 && [string match DLLx*_ASAP7_75t_* $master]} {
        set ends_in_latch 1
      }
      if {$cells_seen == 2 && [regexp {stage1(\$|\[|\.)} [$inst getName]]} {
        fail "chain $chain: ends on the synchronizer stage [$inst getName]"
      }
    }
    if {[string match SDFH* $master]} {
      if {[dict get $scan_flops [$inst getName]]} {
        set reached "a loop at [$inst getName]"
        break
      }
      dict set scan_flops [$inst getName] 1
      incr flops
      set net [[$inst findITerm SI] getNet]
    } elseif {$master eq "pcu_port"} {
      incr partitions_passed
      set net [[$inst findITerm "scan_in\[$chain\]"] getNet]
    } elseif {[regexp {^(DLL|BUF|INV|HB)} $master]} {
      set net [[$inst findITerm [expr {[string match DLL* $master] ? "D" : "A"}]] getNet]
    } else {
      set reached "[$inst getName] ($master)"
      break
    }
    if {$net eq "NULL"} {
      set reached "an open pin"
      break
    }
  }
  # The top's chain 4 ends in the register scan_rx_tail, so it has no latch at its end.
  set expect_latch [expr {!($level eq "benxi_pcu" && $chain == 4)}]
  if {$reached ne "scan_in"} {
    fail "chain $chain: stops at $reached after $flops flops"
    set stitched 0
  } elseif {$expect_latch && !$ends_in_latch} {
    fail "chain $chain: does not end in a lockup latch"
  } else {
    pass "chain $chain: $flops flops, $partitions_passed partitions"
  }
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$stitched && $unchained} {
  fail "scan: $unchained flops are on no chain"
}

if {$failures} {
  puts "check_floorplan: $level FAILED, $failures problems"
  exit 1
}
puts "check_floorplan: $level passed"
