# benxi_pcu partition and SRAM placement

source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_stage $build/2_2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set west_end [[odb::dbDoubleProperty_find $block floorplan_west_end] getValue]
set channel [[odb::dbDoubleProperty_find $block floorplan_channel] getValue]
set partition_pitch [[odb::dbDoubleProperty_find $block floorplan_partition_pitch] getValue]

# Find the instances of a master, in name order
proc instances_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Place an instance with its lower left corner near x, y in um, its pins on the routing tracks
# place_macro moves the macro by less than one track pitch, so that its
# pins lie on the top's tracks. Off the tracks, the detailed router found no
# access to the SRAM pins (DRT-0255) and none on the routing grid for the
# partitions' pins (DRT-0418).
proc place {inst x y orient} {
  global dbu
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  puts [format "%-28s %-4s at %8.3f %8.3f" [$inst getName] $orient [expr {$placed_x / double($dbu)}] \
    [expr {$placed_y / double($dbu)}]]
}

# Find the partition that an SRAM's read data reach, through logic but no register
proc served_partition {sram} {
  set frontier {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        set master [$inst getMaster]
        if {[$master getName] eq "pcu_port"} {
          return $inst
        }
        if {[$master isBlock] || [$master isSequential]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return ""
}

# Put the four partitions in R0 along the south edge, in name order
# They stand 4.32 um (sixteen rows) above the core's south edge, so that the
# top's port buffers for the PHY pins have rows between the pins and the
# partitions. The tap stage cuts the rows within 2 um of a macro, which
# leaves eight. At 2.16 um none were left, and of the 576 PHY port buffers
# 235 stood above the partition row. A multiple of 2.16 um keeps the
# partitions on the rows and on the M4 tracks.
set partitions [instances_of pcu_port]
if {[llength $partitions] != 4} {
  utl::error FLW 60 "expected 4 pcu_port instances, found [llength $partitions]"
}
set partition_width [expr {[[[lindex $partitions 0] getMaster] getWidth] / double($dbu)}]
set port_rows 4.32
set x [expr {$core_left + $west_end}]
foreach partition $partitions {
  place $partition $x [expr {$core_bottom + $port_rows}] R0
  dict set column $partition [expr {[[$partition getBBox] xMin] / double($dbu)}]
  set x [expr {[dict get $column [lindex $partitions 0]] + [llength [dict keys $column]] * $partition_pitch}]
}

# Stop unless the partitions repeat at exactly the strap pattern's pitch,
# each on the top's M5 track grid, where the partition's own pins lie
set first [dict get $column [lindex $partitions 0]]
foreach partition $partitions index {0 1 2 3} {
  set offset [expr {[dict get $column $partition] - $first - $index * $partition_pitch}]
  if {abs($offset) > 0.001} {
    utl::error FLW 64 [format "%s is %.3f um off the partition pitch" [$partition getName] $offset]
  }
  set tracks [expr {[dict get $column $partition] / 0.048}]
  if {abs($tracks - round($tracks)) > 0.001} {
    utl::error FLW 65 [format "%s is off the M5 track grid by %.3f tracks" [$partition getName] \
      [expr {$tracks - round($tracks)}]]
  }
}

# Put each port's queue SRAMs on the north edge over its partition's east half
# Their pins are on the west edge, so each SRAM has a 12 um gap to its west for
# the address, write and read-out logic.
set gap 12.0
set queue_srams [instances_of fakeregfile_128x64]
foreach partition $partitions {
  set served {}
  foreach sram $queue_srams {
    if {[served_partition $sram] eq $partition} {
      lappend served $sram
    }
  }
  if {[llength $served] != 3} {
    utl::error FLW 61 "[$partition getName] is served by [llength $served] queue SRAMs, not 3"
  }
  set x [expr {[dict get $column $partition] + $partition_width / 2 + $gap}]
  foreach sram $served {
    set height [expr {[[$sram getMaster] getHeight] / double($dbu)}]
    place $sram $x [expr {$core_top - $height - 0.05}] R0
    set x [expr {$x + [[$sram getMaster] getWidth] / double($dbu) + $gap}]
  }
}

# Put fail log 0 over the channel between ports 0 and 1, and log 1 between ports 2 and 3
# Mirrored, their pins face east into the next port's west half, where the
# log's FIFOs and writer are placed.
set logs [instances_of fakeram_256x64]
if {[llength $logs] != 2} {
  utl::error FLW 62 "expected 2 fail logs, found [llength $logs]"
}
foreach log $logs west {0 2} {
  set log_width [expr {[[$log getMaster] getWidth] / double($dbu)}]
  set log_height [expr {[[$log getMaster] getHeight] / double($dbu)}]
  set center [expr {[dict get $column [lindex $partitions $west]] + $partition_width + $channel / 2}]
  place $log [expr {$center - $log_width / 2}] [expr {$core_top - $log_height - 0.05}] MY
}

# Keep cells 2 um off the SRAMs and 1 um off the partitions
foreach inst [concat $queue_srams $logs $partitions] {
  set keepout [expr {[[$inst getMaster] getName] eq "pcu_port" ? 1.0 : 2.0}]
  set box [$inst getBBox]
  set margin [expr {round($keepout * $dbu)}]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  $inst setPlacementStatus LOCKED
}

source $::env(BENXI_ROOT)/flow/common/macro_check.tcl

save_stage 2_3_macros.odb
