# benxi_pcu scan chains

# Each core_clk chain runs through its segment of the four partitions in row
# order, then through a band of top flops from east to west to its scan_out.
# The rx chain ends at the last partition, and the cfg_clk flops form chain 5.
proc port {name} {
  global block
  return [[$block findBTerm $name] getNet]
}

# Find the net on a partition pin, making one if the pin is open
proc pin_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pcu_port"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $partitions]
set last [lindex $partitions end]

# Move a chain's lockup latch beside its scan_out port
# The latch opens on the falling edge, so its path to the port has half a
# cycle less the port's 300 ps budget. Beside the last flop, 140 um from the
# west edge, it missed that by 70 ps at SS after repair at the tree stage. The
# flop's path to it has the whole cycle.
proc beside_port {latch name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], [$box xMin])) + 2 * [$block getDbUnitsPerMicron]}]
  set y [expr {max([$core yMin], min([$core yMax], [$box yMin]))}]
  $latch setLocation $x $y
}

set core_bands [bands [dict get $flops core_clk] 4]
for {set chain 0} {$chain < 4} {incr chain} {
  set segment [serpentine [lindex $core_bands $chain] 1]
  set tail [stitch $segment [pin_net $last "scan_out\[$chain\]"]]
  beside_port [lockup $tail [port core_clk] [port "scan_out\[$chain\]"] scan_lockup_$chain] "scan_out\[$chain\]"
  puts "chain $chain: partitions, then [llength $segment] core_clk flops"
}

# Start and end the rx chain in a top register on its first and last rx clock
# The scan_in[4] and scan_out[4] budgets then count from a register at the
# top, whose clock arrives about 300 ps before the partitions' own flops.
# The head register is followed by a lockup latch, since its data would
# otherwise race the partition's later clock. The head register takes D and
# SI from scan_in[4]. The tail register's D is tied low: the partition's
# chain ends in a lockup latch, which opens on the falling edge, so a D path
# from it would have half a cycle in func mode (-155 ps at SS after repair
# at the tree stage) for data that no function uses.
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
proc rx_register {name clock_net data_net x y {capture_net ""}} {
  global block scan_master
  set register [odb::dbInst_create $block $scan_master $name]
  [$register findITerm D] connect [expr {$capture_net eq "" ? $data_net : $capture_net}]
  [$register findITerm SI] connect $data_net
  [$register findITerm SE] connect [port scan_en]
  [$register findITerm CLK] connect $clock_net
  $register setLocation $x $y
  $register setPlacementStatus PLACED
  return $register
}
set first [lindex $partitions 0]
set input_net [port "scan_in\[4\]"]
[$first findITerm "scan_in\[4\]"] disconnect
set head [rx_register scan_rx_head [port rx_clk0] $input_net {*}[$first getLocation]]
set head_output [odb::dbNet_create $block scan_rx_head_q]
[$head findITerm QN] connect $head_output
set latch [odb::dbInst_create $block $lockup_master scan_lockup_rx_head]
[$latch findITerm D] connect $head_output
[$latch findITerm CLK] connect [port rx_clk0]
[$latch findITerm Q] connect [odb::dbNet_create $block scan_rx_head_lockup]
[$first findITerm "scan_in\[4\]"] connect [[$latch findITerm Q] getNet]
$latch setLocation {*}[$first getLocation]
$latch setPlacementStatus PLACED

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_rx_tail_tie]
set tie_net [odb::dbNet_create $block scan_rx_tail_low]
[$tie findITerm L] connect $tie_net
$tie setLocation {*}[$last getLocation]
$tie setPlacementStatus PLACED
set tail [rx_register scan_rx_tail [port rx_clk3] [pin_net $last "scan_out\[4\]"] {*}[$last getLocation] $tie_net]
free_net [port "scan_out\[4\]"]
[$tail findITerm QN] connect [port "scan_out\[4\]"]
puts "chain 4: rx_clk0 register and lockup, partitions, rx_clk3 register"

set segment [serpentine [dict get $flops cfg_clk] 0]
set tail [stitch $segment [port "scan_in\[5\]"]]
beside_port [lockup $tail [port cfg_clk] [port "scan_out\[5\]"] scan_lockup_5] "scan_out\[5\]"
puts "chain 5: [llength $segment] cfg_clk flops"

# Stop on flops of any other clock
foreach root [dict keys $flops] {
  if {$root ni {core_clk cfg_clk}} {
    utl::error FLW 53 "flops on $root have no chain"
  }
}
