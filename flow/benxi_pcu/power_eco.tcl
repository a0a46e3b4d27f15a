# benxi_pcu power grid reinforcement
#
# Two additions to the routed top's grid: M8 straps between the mesh's own
# M8 straps over the whole core, and M5 straps with their via stacks in the
# channels between the SRAMs. Both add shapes only. Signal wires that the
# channel straps meet are routed again by the next stage, which routes every
# net again on its guides.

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

# Find how far each net's M7 straps reach up the core
# A new strap takes V7 cuts only where it lies wholly on an M7 strap, so that
# no M7 is added. The window runs from the lowest to the highest M7 strap of
# the net, the core grid's and the SRAM grids' together. With straps over the
# SRAM band alone, the partitions' supply pins dropped 14.3 mV on VSS, 2.04%,
# since their current climbs the M7 straps up to 10.8 um to the nearest M8
# strap (run benxi_pcu_route_fix).
set window [dict create]
foreach net {VDD VSS} {
  set low ""
  set high ""
  foreach m7_box $shapes($net,M7) {
    lassign $m7_box x0 y0 x1 y1
    if {$low eq "" || $y0 < $low} {
      set low $y0
    }
    if {$high eq "" || $y1 > $high} {
      set high $y1
    }
  }
  if {$low eq ""} {
    utl::error FLW 86 "no $net M7 strap"
  }
  dict set window $net [list $low $high]
}

# Stack M8 straps up the core between the mesh's own straps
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

# Add M5 straps in the channels between the SRAMs
# The channels' rows take their supply from one M5 strap of each net, 0.12 um
# wide, through M1 and M2 rails 18 nm wide; the cells up to 6 um from it
# dropped 18.1 mV, 2.59%, the worst on the top (run benxi_pcu_route_fix).
# Each channel gets more straps of each net at the SRAM grids' pitch of
# 2.16 um, from the westmost existing strap's tracks outwards while they stand
# on the rails. A channel wider than the core grid's strap pitch holds more
# than one existing strap of a net; a new strap within 0.5 um of any existing
# M5 strap of either net is left out. Each takes the westmost strap's via stack
# at every rail of its net, and the net's M6 straps in the channel are drawn
# across the channel with a V5 array onto each new strap.
set m3 [$tech findLayer M3]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set channel_pitch [expr {round(2.16 * $dbu)}]
set rail_margin [expr {round(0.15 * $dbu)}]
set channels {}
set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]
for {set i 0} {$i + 1 < [llength $by_x]} {incr i} {
  set west [[lindex $by_x $i] getBBox]
  set east [[lindex $by_x [expr {$i + 1}]] getBBox]
  set gap [expr {[$east xMin] - [$west xMax]}]
  if {$gap <= 0 || $gap > 20 * $dbu} continue
  lappend channels [list [$west xMax] [expr {max([$west yMin], [$east yMin])}] \
    [$east xMin] [expr {min([$west yMax], [$east yMax])}]]
}
if {[llength $channels] == 0} {
  utl::error FLW 93 "no channel under 20 um between two SRAMs"
}

# Center a block via on a point
proc via_at {net via x y} {
  global swire
  set bounds [$via getBBox]
  odb::dbSBox_create [dict get $swire $net] $via [expr {$x - ([$bounds xMin] + [$bounds xMax]) / 2}] \
    [expr {$y - ([$bounds yMin] + [$bounds yMax]) / 2}] STRIPE
}

# Centres of the existing M5 straps of both nets in each channel
set strap_clearance [expr {round(0.5 * $dbu)}]
foreach channel $channels {
  lassign $channel cx0 cy0 cx1 cy1
  set centres {}
  foreach net {VDD VSS} {
    foreach wire [[dict get $swire $net] getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      if {[$wire xMin] < $cx0 || [$wire xMax] > $cx1 || [$wire yMax] <= $cy0 || [$wire yMin] >= $cy1} continue
      lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
    }
  }
  dict set channel_straps $channel $centres
}

foreach net {VDD VSS} {
  dict set added $net,channel 0
  set wires [[dict get $swire $net] getWires]
  foreach channel $channels {
    lassign $channel cx0 cy0 cx1 cy1
    set label [format "channel %.3f-%.3f um %s" [expr {$cx0 / double($dbu)}] [expr {$cx1 / double($dbu)}] $net]

    # The net's rails, M5 straps and M6 straps in the channel
    set rails {}
    set rail_left ""
    set rail_right ""
    set straps {}
    set m6_spans {}
    foreach wire $wires {
      if {[$wire isVia]} continue
      if {[$wire xMax] <= $cx0 || [$wire xMin] >= $cx1 || [$wire yMax] <= $cy0 || [$wire yMin] >= $cy1} continue
      set layer [[$wire getTechLayer] getName]
      set inside [expr {[$wire xMin] >= $cx0 && [$wire xMax] <= $cx1}]
      if {$layer eq "M2" && [$wire getWireShapeType] eq "FOLLOWPIN" && $inside} {
        lappend rails [expr {([$wire yMin] + [$wire yMax]) / 2}]
        if {$rail_left eq "" || [$wire xMin] > $rail_left} {
          set rail_left [$wire xMin]
        }
        if {$rail_right eq "" || [$wire xMax] < $rail_right} {
          set rail_right [$wire xMax]
        }
      } elseif {$layer eq "M5" && $inside} {
        lappend straps $wire
      } elseif {$layer eq "M6"} {
        lappend m6_spans [list [$wire yMin] [$wire yMax]]
      }
    }
    set rails [lsort -unique -integer $rails]
    set m6_spans [lsort -unique $m6_spans]
    if {[llength $straps] == 0 || [llength $rails] == 0 || [llength $m6_spans] == 0} {
      utl::error FLW 94 "$label: [llength $straps] M5 straps, [llength $rails] rails, [llength $m6_spans] M6 straps; expected straps, rails and M6"
    }
    set strap [lindex [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $straps] 0]
    set strap_x0 [$strap xMin]
    set strap_x1 [$strap xMax]
    set strap_center [expr {($strap_x0 + $strap_x1) / 2}]
    set strap_low [expr {max([$strap yMin], $cy0)}]
    set strap_high [$strap yMax]

    # The existing strap's via stack at its first rail, and its V5 array
    set stack_rail [lindex $rails 0]
    set stack {}
    set v5 ""
    foreach wire $wires {
      if {[$wire xMin] < $strap_x0 - 20 || [$wire xMax] > $strap_x1 + 20} continue
      if {[$wire isVia]} {
        set via [$wire getBlockVia]
        if {$via eq "NULL"} continue
        set name [$via getName]
        set center_y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        if {[string match via5_6* $name]} {
          set v5 $via
        } elseif {[regexp {^VIA(23|34|45)} $name] && abs($center_y - $stack_rail) <= 60} {
          lappend stack [list via $via [expr {([$wire xMin] + [$wire xMax]) / 2 - $strap_center}] [expr {$center_y - $stack_rail}]]
        }
      } elseif {[[$wire getTechLayer] getName] eq "M3" && abs(([$wire yMin] + [$wire yMax]) / 2 - $stack_rail) <= 60} {
        lappend stack [list M3 [expr {[$wire xMin] - $strap_center}] [expr {[$wire yMin] - $stack_rail}] \
          [expr {[$wire xMax] - $strap_center}] [expr {[$wire yMax] - $stack_rail}] [$wire getWireShapeType]]
      }
    }
    if {[llength $stack] != 4 || $v5 eq ""} {
      utl::error FLW 95 "$label: the strap's via stack has [llength $stack] shapes, expected three vias and an M3 patch, and [expr {$v5 eq "" ? "no" : "a"}] V5 array"
    }

    # New straps on the rails, at the SRAM grids' pitch from the existing one
    set positions {}
    foreach direction {-1 1} {
      for {set step 1} {1} {incr step} {
        set x0 [expr {$strap_x0 + $direction * $step * $channel_pitch}]
        if {$x0 < $rail_left + $rail_margin || $x0 + $strap_x1 - $strap_x0 > $rail_right - $rail_margin} break
        set centre [expr {$x0 + ($strap_x1 - $strap_x0) / 2}]
        set clear 1
        foreach existing [dict get $channel_straps $channel] {
          if {abs($existing - $centre) < $strap_clearance} {
            set clear 0
          }
        }
        if {$clear} {
          lappend positions $x0
        }
      }
    }
    if {[llength $positions] == 0} {
      utl::error FLW 96 "$label: no room for a strap on the rails"
    }
    set shapes_added 0
    foreach x0 $positions {
      odb::dbSBox_create [dict get $swire $net] $m5 $x0 $strap_low [expr {$x0 + $strap_x1 - $strap_x0}] $strap_high STRIPE
      incr shapes_added
      set center [expr {$x0 + ($strap_x1 - $strap_x0) / 2}]
      foreach rail $rails {
        if {$rail < $strap_low + 100 || $rail > $strap_high - 100} continue
        foreach shape $stack {
          if {[lindex $shape 0] eq "via"} {
            lassign $shape - via dx dy
            via_at $net $via [expr {$center + $dx}] [expr {$rail + $dy}]
          } else {
            lassign $shape - x_low y_low x_high y_high type
            odb::dbSBox_create [dict get $swire $net] $m3 [expr {$center + $x_low}] [expr {$rail + $y_low}] \
              [expr {$center + $x_high}] [expr {$rail + $y_high}] $type
          }
          incr shapes_added
        }
      }
    }

    # Draw the net's M6 straps across the new straps, with a V5 array on each
    set all_x [concat $positions [list $strap_x0]]
    set m6_left [tcl::mathfunc::min {*}$all_x]
    set m6_right [expr {[tcl::mathfunc::max {*}$all_x] + $strap_x1 - $strap_x0}]
    set m6_count 0
    foreach span $m6_spans {
      lassign $span y0 y1
      if {$y0 < $strap_low || $y1 > $strap_high} continue
      odb::dbSBox_create [dict get $swire $net] $m6 $m6_left $y0 $m6_right $y1 STRIPE
      incr shapes_added
      incr m6_count
      foreach x0 $positions {
        via_at $net $v5 [expr {$x0 + ($strap_x1 - $strap_x0) / 2}] [expr {($y0 + $y1) / 2}]
        incr shapes_added
      }
    }
    if {$m6_count == 0} {
      utl::error FLW 97 "$label: no M6 strap of the net crosses the channel's M5 strap"
    }
    dict incr added $net,channel $shapes_added
    puts [format "%s: %d straps beside the %d at %.3f um and east, %d rails, %d M6 straps, %d shapes" $label \
      [llength $positions] [llength $straps] [expr {$strap_x0 / double($dbu)}] [llength $rails] $m6_count $shapes_added]
  }
}

# Stop unless the grid only grew by the new shapes
set swires_now 0
foreach net {VDD VSS} {
  incr swires_now [llength [[$block findNet $net] getSWires]]
  set expected [expr {[dict get $shape_count $net] + [dict get $added $net,straps] \
    + [dict get $added $net,v8] + [dict get $added $net,v7] + [dict get $added $net,channel]}]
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
