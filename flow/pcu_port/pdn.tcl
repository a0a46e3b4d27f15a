# pcu_port power grid

source $::env(BENXI_ROOT)/flow/common/setup.tcl

load_stage $build/2_5_tap.odb

# Connect every cell's supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build followpins on M1 and M2 with M5 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The straps repeat every 114 M5 tracks (5.472 um), as the top's do over its
# own rows, so that the pin plan keeps one set of tracks clear of both.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.472 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

check_supplies 0

save_stage 2_6_pdn.odb
