# benxi_pcu pin placement

source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_stage $build/2_3_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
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

# Find the x range in um of the instances that match a name pattern
proc span {pattern} {
  global block dbu
  set left ""
  set right ""
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    if {$left eq "" || [$box xMin] < $left} { set left [$box xMin] }
    if {$right eq "" || [$box xMax] > $right} { set right [$box xMax] }
  }
  return [list [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
}

# Put each PHY, rx clock and rx reset pin straight below the partition pin it feeds
set placed 0
foreach name [concat [ports phy_*] [ports rx_clk*] [ports rx_rst_n*]] {
  set net [[$block findBTerm $name] getNet]
  set target ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq "NULL"} continue
    if {[[[$iterm getInst] getMaster] getName] eq "pcu_port"} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    utl::error FLW 70 "$name does not reach a partition pin"
  }
  lassign [$target getAvgXY] found x y
  # The pin is pushed inside the die: centred on the edge, these pins and
  # the clocks stood half outside it (GRT-0036 on 1,001 pins)
  # Signal pins are of the minimum width, since a 72 nm pin counts as a wide
  # wire and the router went round it on M6 and M7
  set pin_width [expr {[string match "rx_clk*" $name] ? 0.072 : 0.024}]
  place_pin -pin_name $name -layer M5 -location [list [expr {$x / double($dbu)}] 0] \
    -pin_size [list $pin_width 0.288] -force_to_die_boundary
  incr placed
}
puts "placed $placed south pins under their partition pins"

# Put each port's stream and flag pins on the north edge over its queue SRAMs
# The SRAMs of port N are found through the partition they serve, which was
# placed in name order, so the partitions are taken the same way here.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pcu_port"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort $partitions]
set port 0
foreach partition $partitions {
  lassign [span $partition] left right
  set from [expr {($left + $right) / 2 + 2}]
  set to [expr {$right - 2}]
  set_io_pin_constraint -region top:$from-$to -group -order \
    -pin_names [concat [ports axis${port}_*] "flag_pass\[$port\]" "flag_fail\[$port\]"]
  incr port
}

# Bring the clocks in at the middle of the north edge, the core reset beside them
place_pin -pin_name core_clk -layer M5 -location [list [expr {$middle - 2}] $height] -pin_size {0.072 0.288} -force_to_die_boundary
place_pin -pin_name cfg_clk -layer M5 -location [list [expr {$middle + 2}] $height] -pin_size {0.072 0.288} -force_to_die_boundary
set_io_pin_constraint -pin_names core_rst_n -region top:[expr {$middle - 6}]-[expr {$middle + 6}]

# Put the register interface, its reset and scan on the west edge
# The rx chain ends in the last partition, so its scan_out leaves on the east edge.
set west_scan [lsearch -all -inline -not -exact [ports scan_*] "scan_out\[4\]"]
set_io_pin_constraint -pin_names [concat [ports axil_*] cfg_rst_n $west_scan] -region left:*
set_io_pin_constraint -pin_names "scan_out\[4\]" -region right:*

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Stop on a signal pin left unplaced
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 71 "pin [$bterm getName] is not placed"
  }
}

save_stage 2_4_pins.odb
