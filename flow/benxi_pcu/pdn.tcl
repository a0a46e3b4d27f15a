# benxi_pcu power grid

source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_stage $build/2_5_tap.odb

# Connect every cell's, SRAM's and partition's supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build followpins in the top's own rows, M5 and M6 straps, and an M7 to M9 mesh
# The M9 straps are the level's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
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

# Join the SRAMs' M4 rails to the M5 straps that cross them
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram_256x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
check_supplies 0

save_stage 2_6_pdn.odb
