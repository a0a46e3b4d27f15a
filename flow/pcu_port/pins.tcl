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

# M5 track grid and the power strap pattern shared with the top
# The partition's M5 straps and the top's M5 straps above and below it both
# repeat every 5.472 um from 1.32 um (pdn.tcl of each level), so a pin track
# clear of one is clear of the other.
set track_offset 0.012
set track_pitch 0.048
set strap_pitch 5.472
set strap_first 1.32
set strap_span 0.312
set strap_clearance 0.096

# List the free M5 tracks between two x positions in um
proc free_tracks {from to} {
  global track_offset track_pitch strap_pitch strap_first strap_span strap_clearance
  set tracks {}
  set first [expr {int(ceil(($from - $track_offset) / $track_pitch))}]
  set last [expr {int(floor(($to - $track_offset) / $track_pitch))}]
  for {set track $first} {$track <= $last} {incr track} {
    set x [expr {$track_offset + $track * $track_pitch}]
    set phase [expr {fmod($x - $strap_first + $strap_clearance, $strap_pitch)}]
    if {$phase < 0} { set phase [expr {$phase + $strap_pitch}] }
    if {$phase <= $strap_span + 2 * $strap_clearance} continue
    lappend tracks $x
  }
  return $tracks
}

# Spread pins in order over the free tracks of an edge range
# Pins stand at least four tracks apart, so that the top can reach each one
# with a V5 and a short M6 jog to its own M7 track without blocking the next.
set minimum_tracks 4
set pin_length 0.192
proc spread {pins side from to} {
  global track_pitch minimum_tracks pin_length height
  set tracks [free_tracks $from $to]
  set count [llength $pins]
  set ratio [expr {([llength $tracks] - 1) / double(max($count - 1, 1))}]
  if {$ratio < $minimum_tracks} {
    utl::error FLW 22 "$count pins do not fit $minimum_tracks tracks apart between $from and $to um"
  }
  set y [expr {$side eq "top" ? $height : 0}]
  set index 0
  foreach pin $pins {
    set x [lindex $tracks [expr {int(round($index * $ratio))}]]
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_length] \
      -force_to_die_boundary
    incr index
  }
  set last [lindex $tracks [expr {int(round(($count - 1) * $ratio))}]]
  puts [format "%-6s %3d pins from %7.3f to %7.3f um, %.1f tracks apart" $side $count \
    [lindex $tracks 0] $last [expr {$ratio * 1.0}]]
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

# Fix the clock pins at the middle of their edges, each reset 1 um west
# The clock pins are wider than the others, and a reset pin on the next
# track broke M5 spacing to them.
# Both are pushed inside the die. Centred on the edge, they stood 144 nm
# outside it, the abstract's M5 blockage grew by as much along every edge,
# and the top could reach the pins only from one M6 track: 535 shorts in the
# top's routing (run benxi_pcu_route_second).
place_pin -pin_name rx_clk -layer M5 -location [list $middle 0] -pin_size {0.072 0.288} -force_to_die_boundary
place_pin -pin_name core_clk -layer M5 -location [list $middle $height] -pin_size {0.072 0.288} \
  -force_to_die_boundary
set reset_x [lindex [free_tracks [expr {$middle - 1.2}] [expr {$middle - 1.0}]] end]
place_pin -pin_name rx_rst_n -layer M5 -location [list $reset_x 0] -pin_size [list 0.024 $pin_length] \
  -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list $reset_x $height] -pin_size [list 0.024 $pin_length] \
  -force_to_die_boundary

# Put lanes 0 and 1 west of rx_clk and lanes 2 and 3 east of it, eight tracks apart
set clock_gap 2.0
set phy_span [expr {72 * 8 * $track_pitch}]
spread [concat [lindex $lanes 0] [lindex $lanes 1]] bottom [expr {$middle - $clock_gap - $phy_span}] \
  [expr {$middle - $clock_gap}]
spread [concat [lindex $lanes 2] [lindex $lanes 3]] bottom [expr {$middle + $clock_gap}] \
  [expr {$middle + $clock_gap + $phy_span}]

# Spread configuration and status over the north edge west of core_clk
set edge_margin 1.5
spread [concat [ports config_*] [ports status_*]] top $edge_margin [expr {$middle - $clock_gap}]

# Spread the queue under the SRAMs, then fail records and flags, east of core_clk
spread [concat [ports xq_*] [ports fail_*] [ports flag_*]] top [expr {$middle + $clock_gap}] \
  [expr {$width - $edge_margin}]

# Let scan enter on the west edge and leave on the east edge
set_io_pin_constraint -pin_names [concat [ports scan_en] [ports scan_in*]] -region left:*
set_io_pin_constraint -pin_names [ports scan_out*] -region right:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

# Stop on a signal pin left unplaced
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 20 "pin [$bterm getName] is not placed"
  }
}

save_stage 2_4_pins.odb
