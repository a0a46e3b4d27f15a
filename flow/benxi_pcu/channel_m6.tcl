# M6 straps into the top of each channel between SRAMs
#
# The core grid's M6 straps stand every 10.8 um from the core's bottom edge,
# and with the core 129.6 um high the last one lies 10.3 um under its top
# edge. The top rows of each channel between SRAMs then took their supply up
# the channel's M5 straps from that strap, and the worst static drop of the
# build of the repaired RTL was there, 14.5 mV (2.07%) on VSS at
# (162.054, 129.600) um, where cells 0.8 um from a strap read 13.8 mV. Each
# SRAM's own grid has M6 straps up to 2 um under its top edge, joined to its
# M7 straps and through them to the M8 straps over the SRAM band. The
# topmost M6 strap of each net on the SRAMs either side of a channel is drawn
# on into the channel with a V5 array onto each M5 strap of its net there.
# Where the straps of the two SRAMs stand at the same height they are joined
# across the channel; where they do not, each stops 0.2 um from the
# channel's middle, clear of the other SRAM's straps of both nets. This runs
# before the stage's routing, which routes every signal net again on its
# guides around the new shapes.

proc channel_m6_straps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set m5 [$tech findLayer M5]
  set m6 [$tech findLayer M6]
  set gap [expr {round(0.2 * $dbu)}]
  set reach [expr {round(4.32 * $dbu)}]

  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {fakeregfile_128x64 fakeram_256x64}} {
      lappend srams $inst
    }
  }
  set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]
  set channels 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set shapes {}
    set v5 ""
    foreach sw [$net getSWires] {
      foreach wire [$sw getWires] {
        if {[$wire isVia]} {
          set via [$wire getBlockVia]
          if {$v5 eq "" && $via ne "NULL" && [string match via5_6_120_288_* [$via getName]]} {
            set v5 $via
          }
          continue
        }
        lappend shapes $wire
      }
    }
    if {$v5 eq ""} {
      utl::error FLW 99 "$net_name has no V5 array between a 0.12 um M5 strap and a 0.288 um M6 strap to copy"
    }
    for {set i 0} {$i + 1 < [llength $by_x]} {incr i} {
      set west [[lindex $by_x $i] getBBox]
      set east [[lindex $by_x [expr {$i + 1}]] getBBox]
      set cx0 [$west xMax]
      set cx1 [$east xMin]
      if {$cx1 - $cx0 <= 0 || $cx1 - $cx0 > 20 * $dbu} continue
      set top [expr {min([$west yMax], [$east yMax])}]
      set middle [expr {($cx0 + $cx1) / 2}]

      # The topmost M6 strap of the net on each SRAM that ends at the channel
      set ends {}
      foreach side {west east} {
        set box [set $side]
        set best ""
        foreach wire $shapes {
          if {[[$wire getTechLayer] getName] ne "M6"} continue
          if {[$wire yMax] > $top || [$wire yMin] < $top - $reach} continue
          if {$side eq "west" && ([$wire xMax] > $cx0 || [$wire xMax] < [$box xMax] - $reach || [$wire xMin] < [$box xMin] - $reach)} continue
          if {$side eq "east" && ([$wire xMin] < $cx1 || [$wire xMin] > [$box xMin] + $reach || [$wire xMax] > [$box xMax] + $reach)} continue
          if {$best eq "" || [$wire yMax] > [$best yMax]} {
            set best $wire
          }
        }
        if {$best eq ""} {
          utl::error FLW 99 [format "%s: no M6 strap on the SRAM %s of the channel at %.3f um" $net_name $side \
            [expr {$cx0 / double($dbu)}]]
        }
        if {$side eq "west"} {
          lappend ends [list [$best xMax] [expr {$middle - $gap}] [$best yMin] [$best yMax]]
        } else {
          lappend ends [list [expr {$middle + $gap}] [$best xMin] [$best yMin] [$best yMax]]
        }
      }

      # Join the two where they stand at the same height
      lassign [lindex $ends 0] - - west_y0 west_y1
      lassign [lindex $ends 1] - - east_y0 east_y1
      if {$west_y0 == $east_y0 && $west_y1 == $east_y1} {
        set ends [list [list [lindex $ends 0 0] [lindex $ends 1 1] $west_y0 $west_y1]]
      }

      # Draw them on, with a V5 array at each M5 strap of the net that they cross
      set vias 0
      foreach end $ends {
        lassign $end x0 x1 y0 y1
        odb::dbSBox_create $swire $m6 $x0 $y0 $x1 $y1 STRIPE
        foreach wire $shapes {
          if {[$wire getTechLayer] ne $m5} continue
          if {[$wire xMin] < $x0 || [$wire xMax] > $x1 || [$wire yMin] > $y0 || [$wire yMax] < $y1} continue
          set bounds [$v5 getBBox]
          set cx [expr {([$wire xMin] + [$wire xMax]) / 2}]
          set cy [expr {($y0 + $y1) / 2}]
          odb::dbSBox_create $swire $v5 [expr {$cx - ([$bounds xMin] + [$bounds xMax]) / 2}] \
            [expr {$cy - ([$bounds yMin] + [$bounds yMax]) / 2}] STRIPE
          incr vias
        }
      }
      if {$vias == 0} {
        utl::error FLW 99 [format "%s: the M6 straps into the channel at %.3f um cross no M5 strap of the net" \
          $net_name [expr {$cx0 / double($dbu)}]]
      }
      puts [format "channel %.3f-%.3f um %s: M6 from the west at y %.3f, from the east at y %.3f, %s, %d V5 arrays" \
        [expr {$cx0 / double($dbu)}] [expr {$cx1 / double($dbu)}] $net_name \
        [expr {$west_y0 / double($dbu)}] [expr {$east_y0 / double($dbu)}] \
        [expr {[llength $ends] == 1 ? "joined" : "apart"}] $vias]
      incr channels
    }
  }
  if {$channels == 0} {
    utl::error FLW 99 "no channel under 20 um between two SRAMs"
  }
}
