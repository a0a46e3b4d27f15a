# pcu_port pin placement

source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_stage $build/2_2_floorplan.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set middle [expr {$width / 2.0}]

# List the ports that match a pattern, bus by bus from bit 0 up
proc ports {pattern} {
  global block
  set keyed {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    if {![regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      set bus $name
      set bit 0
    }
    lappend keyed [list $bus $bit $name]
  }
  set sorted [lsort -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $sorted {lindex $item 2}]
}

# Order the PHY pins by lane, 32 data bits then 4 control flags
set lanes {}
for {set lane 0} {$lane < 4} {incr lane} {
  set pins {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend pins "phy_data\[[expr {32 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend pins "phy_ctrl\[[expr {4 * $lane + $bit}]\]"
  }
  lappend lanes $pins
}
if {[llength [concat {*}$lanes]] != [llength [ports phy_*]]} {
  utl::error FLW 21 "the PHY pins are not 4 lanes of 36"
}

# Put lanes 0 and 1 west of rx_clk and lanes 2 and 3 east of it
set edge_margin 2.0
set clock_gap 2.0
set west_end [expr {$middle - $clock_gap}]
set east_start [expr {$middle + $clock_gap}]
set east_end [expr {$width - $edge_margin}]
set_io_pin_constraint -pin_names [concat [lindex $lanes 0] [lindex $lanes 1]] \
  -region bottom:$edge_margin-$west_end -group -order
set_io_pin_constraint -pin_names [concat [lindex $lanes 2] [lindex $lanes 3]] \
  -region bottom:$east_start-$east_end -group -order

# Keep each reset pin 1 um west of its clock pin
# The clock pins are wider than the placer's own, and a reset pin on the
# next track broke M5 spacing to them.
set reset_end [expr {$middle - 1.0}]
set_io_pin_constraint -pin_names rx_rst_n -region bottom:$west_end-$reset_end

# Keep configuration and status west of core_clk on the north edge
set_io_pin_constraint -pin_names [concat [ports config_*] [ports status_*]] \
  -region top:$edge_margin-$west_end -group -order
set_io_pin_constraint -pin_names core_rst_n -region top:$west_end-$reset_end

# Put the queue, fail records and flags east of core_clk, under the queue SRAMs
set_io_pin_constraint -pin_names [concat [ports xq_*] [ports fail_*] [ports flag_*]] \
  -region top:$east_start-$east_end -group -order

# Let scan enter on the west edge and leave on the east edge, in row order
set_io_pin_constraint -pin_names [concat [ports scan_en] [ports scan_in*]] -region left:*
set_io_pin_constraint -pin_names [ports scan_out*] -region right:*

# Fix the clock pins at the middle of their edges
place_pin -pin_name rx_clk -layer M5 -location [list $middle 0] -pin_size {0.072 0.288}
place_pin -pin_name core_clk -layer M5 -location [list $middle $height] -pin_size {0.072 0.288}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Stop on a signal pin left unplaced
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 20 "pin [$bterm getName] is not placed"
  }
}

save_stage 2_4_pins.odb
