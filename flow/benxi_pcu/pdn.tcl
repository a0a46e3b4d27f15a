# benxi_pcu power grid

source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_stage $build/2_5_tap.odb

# Connect every cell's, SRAM's and partition's supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Line the top's M5 straps up with the partitions' own
# The partitions repeat at a whole number of strap pitches, and their pin
# plan leaves the tracks of their own straps free. With the top's straps on
# the same tracks north and south of every partition, no strap stands in
# front of a partition pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strap_pitch [[odb::dbDoubleProperty_find $block floorplan_strap_pitch] getValue]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set partition_left ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pcu_port"} continue
  set left [expr {[[$inst getBBox] xMin] / double($dbu)}]
  if {$partition_left eq "" || $left < $partition_left} {
    set partition_left $left
  }
}
set partition_strap 1.38
set strap_offset [expr {fmod($partition_left + $partition_strap - $core_left, $strap_pitch)}]
puts [format "M5 straps every %.3f um from %.3f um" $strap_pitch $strap_offset]

# Build followpins in the top's own rows, M5 and M6 straps, and an M7 to M9 mesh
# The M9 straps are the level's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
# M6 straps every 10.8 um: over the partitions M6 is the only horizontal
# signal layer, and at 5.4 um the straps and their keep-outs held most of the
# first detailed-route pass's markers (run benxi_pcu_route_first). Each
# partition M5 strap still crosses five pairs.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper vias as the DRC deck needs, since pdngen packs them tighter
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the partitions' M5 straps to the M6 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells pcu_port -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M6}

# Give each SRAM a grid of its own from its M4 rails up to the M8 mesh
# With only the core grid's M5 straps to meet its rails, one or two to a
# macro, the static drop reached 8.95% at an SRAM (run
# benxi_pcu_route_second). Over each macro, M5 straps every 2.16 um take
# vias to every rail, and M6 and M7 straps carry them up to the M8 straps,
# which cross every macro.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram_256x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid srams -layer M7 -width 0.288 -spacing 0.192 -pitch 4.32 -offset 1.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid srams -layers {M7 M8}

pdngen
check_supplies 0

# Stop unless the M5 straps beside each partition stand on its own strap tracks
# The partition's first pair starts 1.32 um from its west edge.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pcu_port"} continue
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set checked 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
        if {[$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax]} continue
        if {[$wire yMin] > [$box yMax] + 10 * $dbu || [$wire yMax] < [$box yMax]} continue
        set phase [expr {fmod([$wire xMin] / double($dbu) - $left - 1.32 + 0.0005, $strap_pitch)}]
        if {$phase > 0.2 && $phase < $strap_pitch - 0.001} {
          utl::error FLW 75 [format "M5 strap at %.3f um is off the strap tracks of %s" \
            [expr {[$wire xMin] / double($dbu)}] [$inst getName]]
        }
        incr checked
      }
    }
  }
  puts "[$inst getName]: $checked M5 straps north of it on its strap tracks"
}

save_stage 2_6_pdn.odb
