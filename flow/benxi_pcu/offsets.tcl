# benxi_pcu clock offsets and balance

source $::env(BENXI_ROOT)/flow/common/setup.tcl
source $::env(BENXI_ROOT)/flow/benxi_pcu/offset_report.tcl

load_stage $build/4_1_cts.odb
read_constraints $::env(BENXI_SDC_FUNC)
set_routing_layers -signal M2-$::env(BENXI_TOP_LAYER) -clock M4-$::env(BENXI_TOP_LAYER)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set chain_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sram_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set core_flops [unscheduled_clock_pins core_clk]
set configuration_flops [unscheduled_clock_pins cfg_clk]

# Place a clock buffer at x, y in dbu, driven from a net, and give its output net
# The net takes its own name, since a net and an instance of one name break
# the reading of the written netlist.
proc add_buffer {name x y input_net {master ""}} {
  global block clock_buffer
  if {$master eq ""} {
    set master $clock_buffer
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  return $net
}

# Put one more buffer between a net and some of its loads, its driver left out
proc add_stage {name x y net loads} {
  set output [add_buffer $name $x $y $net]
  foreach iterm $loads {
    if {[$iterm getIoType] eq "OUTPUT"} continue
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

# Give the mean arrival of a list of pins in ps, with the parasitics estimated again
proc arrival {pins} {
  estimate_parasitics -placement
  return [average_arrival $pins]
}

# Give the clock nets from the port down to the net of a sink, or nothing for a gated sink
proc tree_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {1} {
    set nets [linsert $nets 0 $net]
    if {[llength [$net getBTerms]]} {
      return $nets
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL" || ![string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
      return {}
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc db_iterm {pin} {
  lassign [sta::sta_to_db_pin $pin] iterm bterm
  return $iterm
}

proc port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

puts "before the offsets"
foreach line [offset_lines] {
  puts $line
}

# Buffer each clock port beside it
# The SDC drives the ports from a BUFx2, which took 70 ps and a 170 ps slew
# into the wire to the tree's root. A BUFx12 at the port takes that wire.
foreach clock {core_clk cfg_clk} {
  set net [port_net $clock]
  lassign [port_location $clock] x y
  add_stage ${clock}_port_buffer $x [expr {$y - 2 * $dbu}] $net [$net getITerms]
}

# Run one buffer chain from the core_clk port to each partition's core_clk pin
# The chain goes down from the port to just above the partition row, then
# along it to the pin, with a BUFx12f about every 80 um. At SS a BUFx12 takes
# about 35 ps by itself, so longer stages and the faster BUFx12f gave the
# earliest pin among the spacings tried (40 to 400 um). Each chain is
# separate, so that the four pins can be matched by stages at the port.
set step 80.0
set core_net [[[$block findInst core_clk_port_buffer] findITerm Y] getNet]
lassign [port_location core_clk] port_x port_y
set port_y [expr {$port_y - 4 * $dbu}]
set chain_heads {}
foreach pin [partition_clock_pins] {
  set iterm [db_iterm $pin]
  if {[$iterm getNet] ne "NULL"} {
    utl::error FLW 72 "[get_full_name $pin] is already on a net"
  }
  set name [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set corner_y [expr {$pin_y + 4 * $dbu}]
  set down [expr {abs($port_y - $corner_y)}]
  set length [expr {$down + abs($port_x - $pin_x)}]
  set count [expr {max(1, int(ceil($length / ($step * $dbu))))}]
  set net $core_net
  for {set index 0} {$index <= $count} {incr index} {
    set distance [expr {$length * $index / $count}]
    if {$distance <= $down} {
      set x $port_x
      set y [expr {$port_y - $distance}]
    } else {
      set x [expr {$port_x + ($pin_x > $port_x ? 1 : -1) * ($distance - $down)}]
      set y $corner_y
    }
    set net [add_buffer ${name}_core_clk_$index $x $y $net $chain_buffer]
    if {$index == 0} {
      dict set chain_heads $name [$block findInst ${name}_core_clk_0]
    }
  }
  $iterm connect $net
  puts [format "%s: %d buffers over %.0f um" $name [expr {$count + 1}] [expr {$length / $dbu}]]
}
set partition_pins [partition_clock_pins]

# Raise the early leaves of each tree toward its late flops
# The tree builder left the top's core_clk flops spread over 117 ps along the
# strip (401 to 518 ps, run benxi_pcu_route_second), most of the skew across
# both levels and the port registers' distance from the mean. Each leaf net
# that drives register clock pins only, with a mean arrival more than 12 ps
# before its clock's 95th percentile, gets BUFx12 stages ahead of its
# driver's input. A stage after the driver would speed up a leaf behind a
# weak clock gate instead. Early flops on a net that also drives clock cells
# are first moved behind a buffer of their own. The first pass takes 24 ps a
# stage and rounds down, the second the mean that the first measured.
proc leaf_nets {pins} {
  set leaves {}
  foreach pin $pins {
    set iterm [db_iterm $pin]
    dict lappend leaves [[$iterm getNet] getName] $pin
  }
  set pure {}
  set mixed {}
  dict for {name leaf_pins} $leaves {
    set net [[ord::get_db_block] findNet $name]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        incr loads
      }
    }
    if {$loads == [llength $leaf_pins] && ![llength [$net getBTerms]]} {
      dict set pure $name $leaf_pins
    } else {
      dict set mixed $name $leaf_pins
    }
  }
  return [list $pure $mixed]
}

# Move the flops of a net behind buffers of their own, one for each cluster
# The tree builder left cfg_clk leaves whose flops span 230 um, and the split
# buffer of such a leaf, at its first flop, reached the far flops 136 ps late
# at FF, with 411 ps of slew. Flops of one leaf are therefore grouped by
# location, each group within 40 um in x and y, behind a buffer at its centre.
proc split_clusters {clock net flops name_index} {
  global dbu
  set span [expr {40 * $dbu}]
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
  }}} $flops]
  set groups {}
  set group {}
  foreach iterm $sorted {
    lassign [$iterm getAvgXY] found x y
    if {[llength $group]} {
      lassign [[lindex $group 0] getAvgXY] found x0 y0
      if {$x - $x0 > $span || abs($y - $y0) > $span} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $iterm
  }
  lappend groups $group
  set index $name_index
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    add_stage ${clock}_leaf_split_$index [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] $net $group
    incr index
  }
  return $index
}

# Split each early leaf that also drives clock cells, and each leaf wider than 40 um
proc split_mixed {clock pins target tolerance} {
  global block dbu
  set split 0
  set nets 0
  lassign [leaf_nets $pins] pure mixed
  set candidates {}
  dict for {name leaf_pins} $mixed {
    if {[average_arrival $leaf_pins] < $target - $tolerance} {
      dict set candidates $name $leaf_pins
    }
  }
  dict for {name leaf_pins} $pure {
    set input [driver_input [$block findNet $name]]
    if {$input ne "NULL" && [string match "ICG*" [[[$input getInst] getMaster] getName]]} continue
    set xs [lmap pin $leaf_pins {lindex [[db_iterm $pin] getAvgXY] 1}]
    set ys [lmap pin $leaf_pins {lindex [[db_iterm $pin] getAvgXY] 2}]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {$width > 40 * $dbu} {
      dict set candidates $name $leaf_pins
    }
  }
  dict for {name leaf_pins} $candidates {
    set net [$block findNet $name]
    set split [split_clusters $clock $net [lmap pin $leaf_pins {db_iterm $pin}] $split]
    incr nets
  }
  puts "$clock: $nets leaves split into $split groups"
}
# Give the input ahead of a net's driver, or of its clock gate
# A buffer that a clock gate drives alone counts as part of the gate.
proc driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    foreach name {A CLK} {
      set input [$inst findITerm $name]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set feeding [$input getNet]
        if {$name eq "A" && [llength [$feeding getITerms]] == 2} {
          foreach other [$feeding getITerms] {
            if {[$other isOutputSignal] && [string match "ICG*" [[[$other getInst] getMaster] getName]]} {
              return [[$other getInst] findITerm CLK]
            }
          }
        }
        return $input
      }
    }
  }
  return NULL
}
proc balance_leaves {clock pins} {
  global block dbu
  set stage_delay 24.0
  set tolerance 12.0
  set added 0
  estimate_parasitics -placement
  set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  set target [lindex $arrivals [expr {int(0.95 * ([llength $arrivals] - 1))}]]
  split_mixed $clock $pins $target $tolerance
  estimate_parasitics -placement
  lassign [arrival_range $pins] earliest latest
  puts [format "%s flops before the leaf stages: mean %.1f ps, %.1f to %.1f ps, target %.1f ps" $clock \
    [average_arrival $pins] $earliest $latest $target]
  for {set pass 0} {$pass < 2} {incr pass} {
    set raised {}
    dict for {name leaf_pins} [lindex [leaf_nets $pins] 0] {
      set before [average_arrival $leaf_pins]
      set lack [expr {$target - $before}]
      if {$lack <= $tolerance} continue
      set input [driver_input [$block findNet $name]]
      if {$input eq "NULL"} continue
      set stages [expr {$pass == 0 ? int(floor($lack / $stage_delay)) : int(round($lack / $stage_delay))}]
      if {$stages < 1} continue
      lassign [[$input getInst] getLocation] x y
      for {set stage 0} {$stage < $stages} {incr stage} {
        add_stage ${clock}_leaf_delay_$added [expr {$x - (1 + $stage) * 0.5 * $dbu}] $y [$input getNet] [list $input]
        incr added
      }
      lappend raised [list $leaf_pins $before $stages]
    }
    estimate_parasitics -placement
    set gained 0.0
    set count 0
    foreach item $raised {
      lassign $item leaf_pins before stages
      set gained [expr {$gained + ([average_arrival $leaf_pins] - $before)}]
      incr count $stages
    }
    if {$count > 0} {
      set stage_delay [expr {max(5.0, $gained / $count)}]
    }
    puts [format "%s leaves, pass %d: %d raised toward %.1f ps, %.1f ps a stage" $clock $pass \
      [llength $raised] $target $stage_delay]
  }
  lassign [arrival_range $pins] earliest latest
  puts [format "%s flops after %d leaf stages: mean %.1f ps, %.1f to %.1f ps" $clock $added \
    [average_arrival $pins] $earliest $latest]
}
# Drive the flops of each small clock gate from the gate itself
# The tree builder put one or two buffer levels under every register field's
# gate, and the leaf stages then went in below the gate, so the gate's clock
# pin stood 220 ps before its flops. The enables from the core reset
# synchronizer to the gates of ports 2 and 3 missed setup by up to 107 ps at
# SS after repair. With the flops on the gate's output, the leaf stages go in
# ahead of the gate and its clock pin follows its flops.
proc gate_subtree {gate} {
  set output [[$gate findITerm GCLK] getNet]
  set cells {}
  set flops {}
  set nets [list $output]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set driven NULL
      if {[$inst findITerm Y] ne "NULL"} {
        set driven [[$inst findITerm Y] getNet]
      }
      if {[string match "BUF*" $master] && $driven ne "NULL"} {
        lappend cells $inst
        lappend nets $driven
      } elseif {[string match "INV*" $master] && ($driven eq "NULL" || [llength [$driven getITerms]] == 1)} {
        lappend cells $inst
      } elseif {[string match "*DF*" $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $iterm
      } else {
        return {}
      }
    }
  }
  return [list $output $cells [lrange $nets 1 end] $flops]
}

set flattened 0
set buffered 0
foreach gate [$block getInsts] {
  if {![string match "ICGx*" [[$gate getMaster] getName]]} continue
  set subtree [gate_subtree $gate]
  if {![llength $subtree]} continue
  lassign $subtree output cells nets flops
  if {![llength $cells] || [llength $flops] > 16} continue
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $output
  }
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  if {[llength $flops] > 4} {
    $gate swapMaster [[ord::get_db] findMaster [string map {ICGx1_ ICGx2_} [[$gate getMaster] getName]]]
  }

  # Give a gate whose flops span more than 40 um one buffer beside it
  # A register field's flops stand beside the partition pins they drive, up
  # to 160 um apart, and an ICGx2 driving them directly stood 143 to 178 ps
  # before them on the global routes.
  set xs [lmap iterm $flops {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $flops {lindex [$iterm getAvgXY] 2}]
  if {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) > 40 * $dbu} {
    add_stage clock_gate_buffer_$buffered {*}[$gate getLocation] $output $flops
    incr buffered
  }
  incr flattened
}
puts "$flattened clock gates drive their flops directly, $buffered of them through one buffer"

balance_leaves core_clk $core_flops
balance_leaves cfg_clk $configuration_flops

# Delay the core_clk tree until the partitions' flops can meet the top's
# The pins must lead the top's flops by the partition's own insertion, and
# the chains cannot be faster than their wire, so the tree waits for them.
# It waits no further than 580 ps at its latest flop, which leaves 20 ps of
# the specification's 600 ps insertion limit for routing.
set latest_allowed 580.0
lassign [partition_insertion] stage inside_earliest inside_latest
set inside [expr {($inside_earliest + $inside_latest) / 2}]
puts [format "partition insertion %.1f to %.1f ps from %s" $inside_earliest $inside_latest $stage]
proc chain_latest {} {
  global partition_pins
  estimate_parasitics -placement
  return [lindex [arrival_range $partition_pins] 1]
}
set core_tree_loads {}
foreach iterm [$core_net getITerms] {
  if {[$iterm getIoType] ne "OUTPUT" && ![string match "*_core_clk_0" [[$iterm getInst] getName]]} {
    lappend core_tree_loads $iterm
  }
}
set core_stages 0
while {[arrival $core_flops] - $inside < [chain_latest] - 5
       && [lindex [arrival_range $core_flops] 1] < $latest_allowed - 20} {
  lassign [port_location core_clk] x y
  add_stage core_clk_root_delay_$core_stages [expr {$x - (1 + $core_stages % 4) * 1.5 * $dbu}] \
    [expr {$y - (4 + $core_stages / 4) * $dbu}] [[lindex $core_tree_loads 0] getNet] $core_tree_loads
  incr core_stages
}
puts [format "core_clk tree delayed by %d stages: flops at %.1f ps, partition pins by %.1f ps" $core_stages \
  [arrival $core_flops] [chain_latest]]

# Balance cfg_clk to the core_clk flops, with stages at the earlier root
# A stage takes about 25 ps, so the two means are left within 12 ps.
set core_mean [arrival $core_flops]
set configuration_stages 0
while {[arrival $configuration_flops] < $core_mean - 12 && $configuration_stages < 20} {
  set net [[[$block findInst cfg_clk_port_buffer] findITerm Y] getNet]
  lassign [port_location cfg_clk] x y
  add_stage cfg_clk_root_delay_$configuration_stages [expr {$x + (1 + $configuration_stages % 4) * 1.5 * $dbu}] \
    [expr {$y - (4 + $configuration_stages / 4) * $dbu}] $net [$net getITerms]
  incr configuration_stages
}
while {[arrival $configuration_flops] > [arrival $core_flops] + 12 && $core_stages < 20} {
  lassign [port_location core_clk] x y
  add_stage core_clk_root_delay_$core_stages [expr {$x - (1 + $core_stages % 4) * 1.5 * $dbu}] \
    [expr {$y - (4 + $core_stages / 4) * $dbu}] [[lindex $core_tree_loads 0] getNet] $core_tree_loads
  incr core_stages
}
puts [format "cfg_clk flops at %.1f ps after %d stages, core_clk flops at %.1f ps" \
  [arrival $configuration_flops] $configuration_stages [arrival $core_flops]]

# Match each partition pin to the core_clk flops less the partition's insertion
# Stages go in at the head of the chain, beside the port, until the pin is
# within 8 ps of plan or past it.
set target [expr {[arrival $core_flops] - $inside}]
foreach pin $partition_pins {
  set name [[[db_iterm $pin] getInst] getName]
  set head [dict get $chain_heads $name]
  set stages 0
  while {[arrival [list $pin]] < $target - 8 && $stages < 20} {
    set location [$head getLocation]
    set head_input [$head findITerm A]
    add_stage ${name}_core_clk_delay_$stages [expr {[lindex $location 0] + (1 + $stages % 4) * 1.5 * $dbu}] \
      [expr {[lindex $location 1] - (1 + $stages / 4) * $dbu}] [$head_input getNet] [list $head_input]
    set head [$block findInst ${name}_core_clk_delay_$stages]
    incr stages
  }
  puts [format "%s/core_clk at %.1f ps after %d stages, plan %.1f ps" $name [arrival [list $pin]] $stages $target]
}

# Hang the clock pins of each SRAM on a buffer fed from the core_clk tree
# Each SRAM gets a BUFx24 west of its pins, since a clock pin takes 25 fF
# and one BUFx12 for the three macros of a queue left a slew of 270 ps. It is
# fed by a BUFx12 beside the driver of a net of the tree above the
# nearest flop, so that the tree itself carries no long wire. That net is
# the latest, from the port down, that is not later than plan. Stages at the
# feeding buffer then bring the pins to within 8 ps.
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    return [port_location [$bterm getName]]
  }
}

# The feed stands beside the tree's driver, so that the tree net carries no
# long wire, and a repeater halfway to the SRAM's own buffer splits the wire
# after it. With the feed alone driving up to 150 um, the SRAM buffers' inputs
# saw 420 ps of slew at TT (run benxi_pcu_route_second).
proc hang {buffer net} {
  global sram_buffer_location sram_repeater
  $buffer setLocation {*}[driver_location $net]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  lassign [$buffer getLocation] feed_x feed_y
  lassign $sram_buffer_location sram_x sram_y
  $sram_repeater setLocation [expr {round(($feed_x + $sram_x) / 2.0)}] [expr {round(($feed_y + $sram_y) / 2.0)}]
}

set sram_groups {}
foreach pin [sram_clock_pins] {
  set iterm [db_iterm $pin]
  if {[$iterm getNet] ne "NULL"} {
    utl::error FLW 73 "[get_full_name $pin] is already on a net"
  }
  dict lappend sram_groups [[$iterm getInst] getName] $iterm
}
set flop_iterms [lmap pin $core_flops {db_iterm $pin}]
dict for {group iterms} $sram_groups {
  set x inf
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found ix iy
    set x [expr {min($x, $ix)}]
    incr y $iy
  }
  set x [expr {$x - 4 * $dbu}]
  set y [expr {$y / [llength $iterms]}]
  set target [expr {[arrival $core_flops] + $sram_offset_plan}]

  # Find the nearest flop clocked through buffers only
  set nearest {}
  foreach iterm $flop_iterms {
    lassign [$iterm getAvgXY] found fx fy
    lappend nearest [list [expr {abs($fx - $x) + abs($fy - $y)}] $iterm]
  }
  set nets {}
  foreach entry [lsort -real -index 0 $nearest] {
    set nets [tree_nets [lindex $entry 1]]
    if {[llength $nets]} break
  }
  if {![llength $nets]} {
    utl::error FLW 74 "no core_clk flop is clocked from the port through buffers only"
  }

  set sram_buffer_location [list $x $y]
  set feed [add_buffer ${group}_sram_clk_feed {*}[driver_location [lindex $nets 0]] [lindex $nets 0]]
  set net [add_buffer ${group}_sram_clk $x $y $feed $sram_buffer]
  foreach iterm $iterms {
    $iterm connect $net
  }
  add_stage ${group}_sram_clk_repeater $x $y $feed [list [[$block findInst ${group}_sram_clk] findITerm A]]
  set sram_repeater [$block findInst ${group}_sram_clk_repeater]
  set buffer [$block findInst ${group}_sram_clk_feed]
  set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]

  # Find the latest net that is not later than plan, by halving the range
  set low 0
  set high [expr {[llength $nets] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    hang $buffer [lindex $nets $middle]
    set measured [arrival $pins]
    puts [format "%s on %s: %.1f ps, plan %.1f ps" $group [[lindex $nets $middle] getName] $measured $target]
    if {$measured <= $target + 8} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  set chosen [lindex $nets $low]
  hang $buffer $chosen
  set stages 0
  set head $buffer
  while {[arrival $pins] < $target - 8 && $stages < 10} {
    set location [$head getLocation]
    set head_input [$head findITerm A]
    add_stage ${group}_sram_clk_delay_$stages [lindex $location 0] [expr {[lindex $location 1] + (1 + $stages) * $dbu}] \
      [$head_input getNet] [list $head_input]
    set head [$block findInst ${group}_sram_clk_delay_$stages]
    incr stages
  }
  puts [format "%s SRAM clocks from %s and %d stages: %.1f ps, plan %.1f ps" $group [$chosen getName] $stages \
    [arrival $pins] $target]
}

# Hang one flop on its tree path at a target arrival
# The flop takes its clock from the latest net of its tree path that is not
# later than the target, through a buffer beside that net's driver and a
# repeater halfway, with delay stages at the buffer if it is still early.
proc hang_flop {name iterm target} {
  global block dbu sram_buffer_location sram_repeater
  set nets [tree_nets $iterm]
  if {![llength $nets]} {
    utl::error FLW 77 "[[$iterm getInst] getName] is not clocked through buffers only"
  }
  set pin [get_pins [[$iterm getInst] getName]/CLK]
  set sram_buffer_location [[$iterm getInst] getLocation]
  set feed [add_buffer ${name}_clk_feed {*}[driver_location [lindex $nets end]] [lindex $nets end]]
  $iterm disconnect
  $iterm connect $feed
  add_stage ${name}_clk_repeater {*}$sram_buffer_location $feed [list $iterm]
  set sram_repeater [$block findInst ${name}_clk_repeater]
  set buffer [$block findInst ${name}_clk_feed]
  set low 0
  set high [expr {[llength $nets] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    hang $buffer [lindex $nets $middle]
    if {[arrival [list $pin]] <= $target + 8} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  set chosen [lindex $nets $low]
  hang $buffer $chosen
  set stages 0
  set head $buffer
  while {[arrival [list $pin]] < $target - 8 && $stages < 10} {
    lassign [$head getLocation] x y
    set head_input [$head findITerm A]
    add_stage ${name}_clk_delay_$stages $x [expr {$y + (1 + $stages) * $dbu}] [$head_input getNet] [list $head_input]
    set head [$block findInst ${name}_clk_delay_$stages]
    incr stages
  }
  puts [format "%s clock from %s and %d stages: %.1f ps, target %.1f ps" $name [$chosen getName] $stages \
    [arrival [list $pin]] $target]
}

# Hang the core reset synchronizer's output flop early
# core_clk launches it between two cfg_clk edges, so its paths to the
# register fields' clock gates of ports 2 and 3, across the strip, have half
# a cfg_clk period. They missed setup by 188 ps at SS on the global routes
# with the gates' clock pins early, and by 11 ps after repair at the tree
# stage with the gates' leaf stages ahead of them.
set reset_pins [reset_offset_pins]
if {[llength $reset_pins] != 1} {
  utl::error FLW 76 "found [llength $reset_pins] core reset synchronizer output flops, expected 1"
}
hang_flop core_reset_sync [db_iterm [lindex $reset_pins 0]] [expr {[arrival $core_flops] + $reset_offset_plan}]

# Feed each reset synchronizer's first stage from a buffer of its own at its pin
# The reset pin also gates the ready outputs of every port, and the port
# buffer's tree reached the first stage, beside the pin, at the end of a
# chain of three buffers: -89 ps against the 800 ps max delay at SS after
# repair at the tree stage.
foreach {port cell} {core_rst_n u_reset.u_core_sync.stage1* cfg_rst_n u_reset.u_cfg_sync.stage1*} {
  set data [db_iterm [get_pins -of_objects [get_cells $cell] -filter "name == D"]]
  set pin_net [port_net $port]
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] ${port}_sync_buffer]
  $feed setLocation {*}[[$data getInst] getLocation]
  $feed setPlacementStatus PLACED
  set fed [odb::dbNet_create $block ${port}_sync_buffer_net]
  $data disconnect
  $data connect $fed
  [$feed findITerm A] connect $pin_net
  [$feed findITerm Y] connect $fed
}

# Hang the first stage of each reset synchronizer at its clock's mean arrival
# The resize stage puts it beside its pin, away from the other flops, where
# its split leaf came 90 ps after the mean arrival.
foreach {name cell flops} [list core_sync_first u_reset.u_core_sync.stage1* $core_flops \
                              cfg_sync_first u_reset.u_cfg_sync.stage1* $configuration_flops] {
  set pin [get_pins -of_objects [get_cells $cell] -filter "name == CLK"]
  hang_flop $name [db_iterm $pin] [arrival [lsearch -all -inline -not -exact $flops $pin]]
}

# Lockup latches on the tree level nearest their clock's mean arrival
source $::env(BENXI_ROOT)/flow/common/lockup_clock.tcl
place_lockup_clocks scan_lockup_*

# Legalize the new buffers
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

puts "offsets as built"
file mkdir $build/reports
set report [open $build/reports/clock_offsets_cts.txt w]
foreach line [offset_lines] {
  puts $line
  puts $report $line
}
close $report
report_clock_skew

save_stage 4_2_offsets.odb
