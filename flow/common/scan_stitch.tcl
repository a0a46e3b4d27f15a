# Scan chain stitching by location

source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_stage $build/3_1_global.odb

set db [ord::get_db]
set block [ord::get_db_block]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# Follow a clock pin back through buffers and clock gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Name the instance that drives a net, if any
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Sort scan flops by clock and mark synchronizer first stages
set asynchronous $::env(BENXI_ASYNC_PORTS)
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    utl::error FLW 50 "[$inst getName]: clock does not trace back to a port"
  }
  dict lappend flops $root $inst
}
# A first stage samples a raw asynchronous port, or a flop of another clock
# through wires, buffers and inverters only. The synchronizer wrappers also
# name it stage1.
proc source_of {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    if {[llength $ports]} {
      return [list port [lindex $ports 0]]
    }
    set driver [driver_inst $net]
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $driver]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

set first_stage {}
dict for {root insts} $flops {
  foreach inst $insts {
    lassign [source_of [[$inst findITerm D] getNet]] kind source
    set foreign [regexp {stage1(\$|\[|\.)} [$inst getName]]
    if {$kind eq "port" && $source in $asynchronous} {
      set foreign 1
    } elseif {$kind eq "flop" && [clock_root [$source findITerm CLK]] ne $root} {
      set foreign 1
    }
    if {$foreign} {
      dict set first_stage [$inst getName] 1
    }
  }
}
puts "synchronizer first stages: [dict size $first_stage]"

# Order a segment in columns of 2 um, alternating up and down
# With reverse set, the segment runs from east to west.
proc serpentine {insts reverse} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {$reverse ? -($x / 2000) : $x / 2000}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  set order [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $order {lindex $item 2}]
}

# Cut a domain into bands of equal count from south to north
proc bands {insts count} {
  set keyed [lmap inst $insts {list [lindex [$inst getLocation] 1] $inst}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set size [expr {int(ceil([llength $sorted] / double($count)))}]
  set result {}
  for {set band 0} {$band < $count} {incr band} {
    lappend result [lrange $sorted [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
  }
  return $result
}

# Disconnect the tie or buffer that held a scan output low
proc free_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
}

# Join a segment to a head net, and return its last flop
# A synchronizer's first stage never ends a segment, so it is moved back.
proc stitch {segment head} {
  global first_stage
  set last [lindex $segment end]
  if {[dict exists $first_stage [$last getName]]} {
    set index [expr {[llength $segment] - 2}]
    while {$index >= 0 && [dict exists $first_stage [[lindex $segment $index] getName]]} {
      incr index -1
    }
    if {$index < 0} {
      utl::error FLW 51 "a segment holds only synchronizer first stages"
    }
    set segment [concat [lreplace $segment $index $index] [list [lindex $segment $index]]]
  }
  set previous $head
  foreach inst $segment {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  return [lindex $segment end]
}

# End a chain in a lockup latch on the segment's clock, beside its last flop
# Placed there, the latch shares the last flop's leaf of the tree. Beside a
# scan_out pin far from its domain, it hung on a long leaf wire over the
# clock slew limit. The wire after it only carries shift data.
proc lockup {tail clock_net output name} {
  global block lockup_master
  set latch [odb::dbInst_create $block $lockup_master $name]
  [$latch findITerm D] connect [[$tail findITerm QN] getNet]
  [$latch findITerm CLK] connect $clock_net
  free_net $output
  [$latch findITerm Q] connect $output
  $latch setLocation {*}[$tail getLocation]
  $latch setPlacementStatus PLACED
  return $latch
}

source $::env(BENXI_ROOT)/flow/$level/scan_chains.tcl

eliminate_dead_logic

save_stage 3_2_stitch.odb
