# benxi_pcu power grid reinforcement

source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_stage $build/$::env(BENXI_POWER_IN).odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m8 [$tech findLayer M8]

# Stop if signals may use M8
if {[[$tech findLayer $::env(BENXI_TOP_LAYER)] getRoutingLevel] >= [$m8 getRoutingLevel]} {
  utl::error FLW 81 "signals route up to $::env(BENXI_TOP_LAYER), so M8 is not free for power"
}

# Find the SRAMs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeregfile_128x64 fakeram_256x64}} {
    lappend srams $inst
  }
}
if {[llength $srams] == 0} {
  utl::error FLW 82 "no SRAM found"
}

# Collect the supply shapes by net and layer
set swire_count 0
foreach net {VDD VSS} {
  set swires [[$block findNet $net] getSWires]
  incr swire_count [llength $swires]
  if {[llength $swires] != 1} {
    utl::error FLW 83 "$net has [llength $swires] special wires, expected one"
  }
  dict set swire $net [lindex $swires 0]
  foreach layer {M7 M8 M9} {
    set shapes($net,$layer) {}
  }
  foreach wire [[lindex $swires 0] getWires] {
    if {[$wire isVia]} continue
    set layer [[$wire getTechLayer] getName]
    if {$layer ni {M7 M8 M9}} continue
    lappend shapes($net,$layer) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
  }
}
set shape_count [dict create]
foreach net {VDD VSS} {
  dict set shape_count $net [llength [[dict get $swire $net] getWires]]
}

# Reuse the mesh's via arrays, keyed by the width of the M7 strap below
# Its V8 arrays have the wider cut pitch of the grid stage, since the
# default arrays break the V8 spacing rule.
set via_below [dict create]
set via_above ""
foreach net {VDD VSS} {
  foreach wire [[dict get $swire $net] getWires] {
    if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} continue
    set via [$wire getBlockVia]
    set params [$via getViaParams]
    set bottom [[$params getBottomLayer] getName]
    if {$bottom eq "M7"} {
      dict set via_below [expr {[$wire xMax] - [$wire xMin]}] $via
    } elseif {$bottom eq "M8"} {
      set via_above $via
    }
  }
}
if {$via_above eq "" || [dict size $via_below] == 0} {
  utl::error FLW 84 "no M7-M8 or M8-M9 via of the grid found"
}

# Match the mesh's strap width and span
set strap_width [expr {round(1.6 * $dbu)}]
set strap_spacing [expr {round(1.0 * $dbu)}]
set span [dict create]
foreach net {VDD VSS} {
  set left ""
  set right ""
  foreach box $shapes($net,M8) {
    lassign $box x0 y0 x1 y1
    if {$y1 - $y0 != $strap_width} {
      utl::error FLW 85 "$net M8 strap is [expr {($y1 - $y0) / double($dbu)}] um wide, expected 1.6"
    }
    if {$left eq "" || $x0 < $left} {
      set left $x0
    }
    if {$right eq "" || $x1 > $right} {
      set right $x1
    }
  }
  dict set span $net [list $left $right]
}

# Find where each net's SRAM straps overlap on M7
# A new strap takes V7 cuts only where it lies wholly on an M7 strap, so that
# no M7 is added. The window is the part of the height that every SRAM's own
# M7 straps of the net cover.
set window [dict create]
foreach net {VDD VSS} {
  set low ""
  set high ""
  foreach inst $srams {
    set box [$inst getBBox]
    foreach m7_box $shapes($net,M7) {
      lassign $m7_box x0 y0 x1 y1
      if {$x0 < [$box xMin] || $x1 > [$box xMax] || $y1 < [$box yMin] || $y0 > [$box yMax]} continue
      if {$low eq "" || $y0 > $low} {
        set low $y0
      }
      if {$high eq "" || $y1 < $high} {
        set high $y1
      }
    }
  }
  if {$low eq ""} {
    utl::error FLW 86 "no $net M7 strap over the SRAMs"
  }
  dict set window $net [list $low $high]
}

# Stack M8 straps up the SRAM band between the mesh's own straps
# Every M8 shape, of either net, is kept 1.0 um away, the deck's spacing for
# edges over 1 um long. Nets alternate, but where the preferred net's window
# ends the other net takes the place.
set blockers {}
foreach net {VDD VSS} {
  foreach box $shapes($net,M8) {
    lappend blockers [list [lindex $box 1] [lindex $box 3]]
  }
}
set band_low [expr {min([lindex [dict get $window VDD] 0], [lindex [dict get $window VSS] 0])}]
set band_high [expr {max([lindex [dict get $window VDD] 1], [lindex [dict get $window VSS] 1])}]
set straps {}
set y $band_low
set preferred VDD
while {$y + $strap_width <= $band_high} {
  set moved 0
  foreach blocker $blockers {
    lassign $blocker low high
    if {$y < $high + $strap_spacing && $y + $strap_width + $strap_spacing > $low} {
      set y [expr {$high + $strap_spacing}]
      set moved 1
    }
  }
  if {$moved} continue
  set placed 0
  foreach net [list $preferred [expr {$preferred eq "VDD" ? "VSS" : "VDD"}]] {
    lassign [dict get $window $net] low high
    if {$y >= $low && $y + $strap_width <= $high} {
      lappend straps [list $net $y]
      lappend blockers [list $y [expr {$y + $strap_width}]]
      set preferred [expr {$net eq "VDD" ? "VSS" : "VDD"}]
      set placed 1
      break
    }
  }
  if {!$placed} {
    set y [expr {$y + 4}]
  }
}

# Draw the straps with V8 arrays onto every M9 strap of the net
proc add_via {net via box} {
  global swire
  lassign $box x0 y0 x1 y1
  set bounds [$via getBBox]
  set x [expr {($x0 + $x1 - [$bounds xMin] - [$bounds xMax]) / 2}]
  set y [expr {($y0 + $y1 - [$bounds yMin] - [$bounds yMax]) / 2}]
  odb::dbSBox_create [dict get $swire $net] $via $x $y STRIPE
}

set added [dict create]
foreach net {VDD VSS} {
  foreach kind {straps v7 v8} {
    dict set added $net,$kind 0
  }
}
set v7_boxes {}
foreach strap $straps {
  lassign $strap net y0
  set y1 [expr {$y0 + $strap_width}]
  lassign [dict get $span $net] left right
  odb::dbSBox_create [dict get $swire $net] $m8 $left $y0 $right $y1 STRIPE
  dict incr added $net,straps
  foreach box $shapes($net,M9) {
    lassign $box x0 b0 x1 b1
    if {$b0 > $y0 || $b1 < $y1 || $x0 < $left || $x1 > $right} continue
    add_via $net $via_above [list $x0 $y0 $x1 $y1]
    dict incr added $net,v8
  }

  # Add V7 arrays where the strap lies wholly on an M7 strap of its net
  foreach box $shapes($net,M7) {
    lassign $box x0 b0 x1 b1
    if {$b0 > $y0 || $b1 < $y1 || $x0 < $left || $x1 > $right} continue
    set width [expr {$x1 - $x0}]
    if {![dict exists $via_below $width]} {
      utl::warn FLW 87 [format "no M7-M8 via for a %.3f um M7 strap at x %.3f" \
        [expr {$width / double($dbu)}] [expr {$x0 / double($dbu)}]]
      continue
    }
    add_via $net [dict get $via_below $width] [list $x0 $y0 $x1 $y1]
    lappend v7_boxes [list $net $x0 $x1]
    dict incr added $net,v7
  }
  puts [format "%s M8 strap at y %.3f to %.3f um" $net [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# Report the new straps and V7 arrays over each SRAM
foreach inst $srams {
  set box [$inst getBBox]
  set line [$inst getName]
  foreach net {VDD VSS} {
    set vias 0
    foreach via $v7_boxes {
      lassign $via via_net x0 x1
      if {$via_net eq $net && $x0 >= [$box xMin] && $x1 <= [$box xMax]} {
        incr vias
      }
    }
    set crossing 0
    foreach strap $straps {
      if {[lindex $strap 0] eq $net && [lindex $strap 1] >= [$box yMin] && [lindex $strap 1] < [$box yMax]} {
        incr crossing
      }
    }
    append line "  $net: $crossing straps, $vias V7 arrays"
    if {$vias == 0} {
      utl::error FLW 88 "[$inst getName] takes no new $net V7 array"
    }
  }
  puts $line
}
foreach net {VDD VSS} {
  puts "$net added: [dict get $added $net,straps] M8 straps, [dict get $added $net,v8] V8 arrays, [dict get $added $net,v7] V7 arrays"
}

# Stop unless the grid only grew by the new shapes
set swires_now 0
foreach net {VDD VSS} {
  incr swires_now [llength [[$block findNet $net] getSWires]]
  set expected [expr {[dict get $shape_count $net] + [dict get $added $net,straps] \
    + [dict get $added $net,v8] + [dict get $added $net,v7]}]
  set count [llength [[dict get $swire $net] getWires]]
  if {$count != $expected} {
    utl::error FLW 89 "$net has $count special shapes, expected $expected"
  }
}
if {$swires_now != $swire_count} {
  utl::error FLW 90 "special wire count changed from $swire_count to $swires_now"
}

check_supplies 1

save_stage $::env(BENXI_POWER_OUT).odb
